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
  output logic [3:0]   offer,
  output logic         offer_first,
  output logic         offer_last,
  output logic [511:0] head_data,
  input  logic         taken,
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
  logic [1:0]   read_pointer;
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

  assign head_valid = count != 3'd0;
  assign head_first = head_valid & entry_first[read_pointer];
  assign head_data  = entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(strip_valid);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= count + 3'(strip_valid) - 3'(pop);
    end
  end

  // Ready for the adapter
  // A ready set here lets a beat land in the FIFO three edges later, so the
  // three ready values still on their way count as beats in flight. Only the
  // pop of this cycle is credited, because a tile waiting for its slice can
  // stop the pops at any time.
  logic [1:0] ready_history;
  logic [3:0] in_flight;
  logic       band_ready_next;

  assign in_flight       = 4'(band_ready) + 4'(ready_history[0]) + 4'(ready_history[1]);
  assign band_ready_next = (4'(count) + in_flight) < (4'd4 + 4'(pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_ready    <= 1'b0;
      ready_history <= 2'd0;
    end else begin
      band_ready    <= band_ready_next;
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
  logic       forward_beat;
  logic       framing_cut;
  logic       tile_cut;
  logic       discard_pop;

  // Decode the header
  assign head_slice    = head_data[1:0];
  assign head_slot     = head_data[5:2];
  assign job_live      = job_running & !job_abort;
  assign slot_in_range = head_slot < 4'd14;
  assign slot_owned    = head_slot[1:0] == STACK;

  // Classify the head beat
  assign tile_start    = head_valid & !tile_open & head_first;
  assign forward_start = tile_start & job_live & slot_in_range & slot_owned;
  assign forward_beat  = head_valid & tile_open & !head_first & tile_forward & !job_abort;
  assign framing_cut   = head_valid & tile_open & head_first;
  assign discard_pop   = head_valid & !framing_cut & !forward_start & !forward_beat;

  // Offer the beat to its slice
  always_comb begin
    offer = 4'd0;
    if (forward_start) begin
      offer = 4'd1 << head_slice;
    end
    if (forward_beat) begin
      offer = 4'd1 << tile_slice;
    end
  end

  assign offer_first = forward_start;
  assign offer_last  = forward_beat & (beat_index == 6'd35);
  assign pop         = ((forward_start | forward_beat) & taken) | discard_pop;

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

  // The ready accounting never lets the FIFO overflow
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) strip_valid |-> (count < 3'd4 || pop));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

endmodule
