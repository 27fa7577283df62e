// Receive path of one stack

module wse_rx #(
  parameter logic [1:0] STACK = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_first,
  input  logic [511:0] rx_data,
  output logic [3:0]   crd_valid,
  output logic [15:0]  crd_slot,
  output logic         crd_init,
  input  logic [3:0]   credit_valid,
  input  logic [15:0]  credit_slot,
  input  logic         credit_init,
  input  logic         job_running,
  input  logic         job_abort,
  output logic [3:0]   request_set,
  input  logic         grant,
  output logic [3:0]   send,
  output logic         send_last,
  output logic [511:0] head_data,
  output logic [3:0]   cut,
  output logic         err_slot_range,
  output logic         err_slot_owner,
  output logic         err_framing,
  output logic         discard
);

  // South strip registers
  logic         strip_ready;
  logic         strip_valid;
  logic         strip_first;
  logic [511:0] strip_data;
  logic         strip_load;
  logic         strip_clk;
  logic         band_ready;

  assign strip_load = rx_valid & strip_ready;
  assign rx_ready   = strip_ready;

  wse_clock_gate u_strip_gate (
    .clk          (clk),
    .enable       (strip_load),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (strip_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_ready <= 1'b0;
      strip_valid <= 1'b0;
      crd_valid   <= 4'd0;
      crd_init    <= 1'b0;
    end else begin
      strip_ready <= band_ready;
      strip_valid <= strip_load;
      crd_valid   <= credit_valid;
      crd_init    <= credit_init;
    end
  end

  always_ff @(posedge clk) begin
    crd_slot <= credit_slot;
  end

  always_ff @(posedge strip_clk) begin
    strip_first <= rx_first;
    strip_data  <= rx_data;
  end

  // Receive FIFO in the band, written straight from the strip
  logic [511:0] entry_data [4];
  logic [3:0]   entry_first;
  logic [1:0]   write_pointer;
  logic [3:0]   data_select;
  logic [3:0]   control_select;
  logic [2:0]   count;
  logic         pop;
  logic         head_valid;
  logic         head_first;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic         first;
    logic [511:0] data;

    assign entry_load = strip_valid & (write_pointer == 2'(i));

    wse_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (entry_load),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        first <= 1'b0;
      end else begin
        first <= strip_first;
      end
    end

    always_ff @(posedge entry_clk) begin
      data <= strip_data;
    end

    assign entry_first[i] = first;
    assign entry_data[i]  = data;
  end

  // Read the head
  // The data mux reads through a one-hot select of its own. The head's first
  // bit and header fields are kept in registers, loaded with the beat that
  // becomes the head, so the beat's checks start from flops.
  logic [3:0] behind_select;
  logic [5:0] behind_header;
  logic       behind_first;
  logic       head_first_q;
  logic [5:0] head_header;
  logic [2:0] count_after_write;
  logic [2:0] count_after_pop;
  logic       take_behind;
  logic       take_strip;

  assign behind_select     = {control_select[2:0], control_select[3]};
  assign head_valid        = count != 3'd0;
  assign head_first        = head_valid & head_first_q;
  assign behind_first      = |(entry_first & behind_select);
  assign count_after_write = count + 3'(strip_valid);
  assign count_after_pop   = count_after_write - 3'd1;
  assign take_behind       = pop & (count > 3'd1);
  assign take_strip        = (pop & (count == 3'd1)) | !head_valid;

  always_comb begin
    head_data     = '0;
    behind_header = '0;
    for (int i = 0; i < 4; i++) begin
      head_data     = head_data | ({512{data_select[i]}} & entry_data[i]);
      behind_header = behind_header | ({6{behind_select[i]}} & entry_data[i][5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= 2'd0;
      data_select    <= 4'd1;
      control_select <= 4'd1;
      count          <= 3'd0;
      head_first_q   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(strip_valid);
      count         <= pop ? count_after_pop : count_after_write;
      if (pop) begin
        data_select    <= {data_select[2:0], data_select[3]};
        control_select <= behind_select;
      end
      if (take_behind) begin
        head_first_q <= behind_first;
      end else if (take_strip) begin
        head_first_q <= strip_valid & strip_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_behind) begin
      head_header <= behind_header;
    end else if (take_strip) begin
      head_header <= strip_data[5:0];
    end
  end

  // Ready for the adapter
  // A ready set here lets a beat land in the FIFO three edges later, so the
  // three ready values still on their way count as beats in flight. Only the
  // pop of this cycle is credited, because a tile waiting for its slice can
  // stop the pops at any time.
  logic [1:0] ready_history;
  logic [3:0] in_flight;
  logic       ready_with_pop;
  logic       ready_without_pop;

  // Work out both outcomes ahead of the pop, which settles late
  assign in_flight         = 4'(band_ready) + 4'(ready_history[0]) + 4'(ready_history[1]);
  assign ready_with_pop    = (4'(count) + in_flight) < 4'd5;
  assign ready_without_pop = (4'(count) + in_flight) < 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_ready    <= 1'b0;
      ready_history <= 2'd0;
    end else begin
      band_ready    <= pop ? ready_with_pop : ready_without_pop;
      ready_history <= {ready_history[0], band_ready};
    end
  end

  // Tile framing
  logic       tile_open;
  logic       tile_forward;
  logic       tile_in_job;
  logic [1:0] tile_slice;
  logic [5:0] beat_index;

  logic [1:0] head_slice;
  logic [3:0] head_slot;
  logic       job_live;
  logic       slot_in_range;
  logic       slot_owned;
  logic       tile_start;
  logic       forward_start;
  logic       middle_pop;
  logic       framing_cut;
  logic       tile_cut;
  logic       discard_pop;
  logic       local_pop;

  // Decode the header
  assign head_slice    = head_header[1:0];
  assign head_slot     = head_header[5:2];
  assign job_live      = job_running & !job_abort;
  assign slot_in_range = head_slot < 4'd14;
  assign slot_owned    = head_slot[1:0] == STACK;

  // Classify the head beat
  // Beat 0 of a forwarded tile waits for the grant of its slice. Every other
  // beat leaves without one. The rest of a granted tile goes to its owner
  // slice, and all else is dropped.
  assign tile_start    = head_valid & !tile_open & head_first;
  assign forward_start = tile_start & job_live & slot_in_range & slot_owned;
  assign middle_pop    = head_valid & tile_open & !head_first & tile_forward & !job_abort;
  assign framing_cut   = head_valid & tile_open & head_first;
  assign discard_pop   = head_valid & !framing_cut & !forward_start & !middle_pop;
  assign local_pop     = middle_pop | discard_pop;
  assign pop           = local_pop | (forward_start & grant);

  assign send      = middle_pop ? (4'd1 << tile_slice) : 4'd0;
  assign send_last = middle_pop & (beat_index == 6'd35);

  // Cut a forwarded tile on an early beat 0 or an abort
  assign tile_cut = tile_open & tile_forward & (framing_cut | job_abort);
  assign cut      = tile_cut ? (4'd1 << tile_slice) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open    <= 1'b0;
      tile_forward <= 1'b0;
      tile_in_job  <= 1'b0;
      tile_slice   <= 2'd0;
      beat_index   <= 6'd0;
    end else if (framing_cut) begin
      tile_open    <= 1'b0;
      tile_forward <= 1'b0;
      tile_in_job  <= 1'b0;
    end else if (pop & tile_start) begin
      tile_open    <= 1'b1;
      tile_forward <= forward_start;
      tile_in_job  <= job_live;
      tile_slice   <= head_slice;
      beat_index   <= 6'd1;
    end else begin
      if (pop & tile_open) begin
        beat_index <= beat_index + 6'd1;
      end
      if (pop & tile_open & (beat_index == 6'd35)) begin
        tile_open <= 1'b0;
      end
      if (job_abort) begin
        tile_forward <= 1'b0;
        tile_in_job  <= 1'b0;
      end
    end
  end

  // Request the slice one cycle ahead
  // The arbiter grants from registered requests, so the request for a beat 0
  // is sent in the cycle before it reaches the head. That cycle is known from
  // local events alone: a cut, the pop of a beat that ends or leaves no tile,
  // or a beat 0 landing in an empty FIFO. A beat 0 found waiting without a
  // request, as in the cycle after a job start, asks one cycle late.
  logic       open_after_pop;
  logic       next_first;
  logic [5:0] next_header;
  logic       next_start;
  logic       next_forward;
  logic       request_pending;
  logic       late_request;
  logic       ask;
  logic [1:0] ask_slice;

  // A local pop of a dropped beat 0 opens a tile, of its last beat closes it
  assign open_after_pop = tile_start | (tile_open & (beat_index != 6'd35));

  always_comb begin
    next_first  = 1'b0;
    next_header = head_header;
    next_start  = 1'b0;
    if (framing_cut) begin
      next_first = 1'b1;
      next_start = 1'b1;
    end else if (local_pop && count > 3'd1) begin
      next_first  = behind_first;
      next_header = behind_header;
      next_start  = !open_after_pop;
    end else if (local_pop) begin
      next_first  = strip_valid & strip_first;
      next_header = strip_data[5:0];
      next_start  = !open_after_pop;
    end else if (!head_valid) begin
      next_first  = strip_valid & strip_first;
      next_header = strip_data[5:0];
      next_start  = !tile_open;
    end
  end

  assign next_forward = next_start & next_first & job_live & (next_header[5:2] < 4'd14) & (next_header[3:2] == STACK);
  assign late_request = forward_start & !request_pending & !job_abort;
  assign ask          = next_forward | late_request;
  assign ask_slice    = late_request ? head_slice : next_header[1:0];
  assign request_set  = ask ? (4'd1 << ask_slice) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      request_pending <= 1'b0;
    end else if (ask) begin
      request_pending <= 1'b1;
    end else if (grant) begin
      request_pending <= 1'b0;
    end
  end

  // Error and discard pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_slot_range <= 1'b0;
      err_slot_owner <= 1'b0;
      err_framing    <= 1'b0;
      discard        <= 1'b0;
    end else begin
      err_slot_range <= pop & tile_start & job_live & !slot_in_range;
      err_slot_owner <= pop & tile_start & job_live & slot_in_range & !slot_owned;
      err_framing    <= framing_cut & tile_in_job & !job_abort;
      discard        <= pop & tile_start & !job_live;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset of 8 cycles has been seen
  // Flops start random in simulation, so the reset pipeline can give short
  // pulses before the port's reset arrives, while other units stay random.
  logic [3:0] reset_cycles;
  logic       reset_seen;

  initial reset_cycles = 4'd0;
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // The ready accounting never lets the FIFO overflow
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) strip_valid |-> (count < 3'd4 || pop));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) pop |-> head_valid);

  // A grant finds its beat 0 at the head
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) grant |-> forward_start);
`endif

endmodule
