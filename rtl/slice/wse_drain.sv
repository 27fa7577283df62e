// Result drain

module wse_drain #(
  parameter int RES_CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic        result_valid,
  input  logic [4:0]  result_row,
  input  logic [31:0] result_value,
  input  logic [15:0] result_row_block,
  input  logic        res_credit,

  output logic        drain_free,
  output logic        drain_empty,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  output logic [15:0] res_row_block
);

  // Two packet buffers of 32 results. A last tile reserves one at its
  // start, so a second packet can fill while the first one drains.
  logic [1:0][31:0][31:0] results;
  logic [1:0][15:0]       packet_row_block;
  logic [1:0]             reserved;
  logic [1:0]             filled;
  logic                   write_buffer;
  logic [4:0]             write_row;
  logic                   read_buffer;
  logic [3:0]             read_beat;
  logic [31:0]            read_select;
  logic [3:0]             credits;
  logic                   beat_ready;
  logic                   send;
  logic                   packet_sent;

  // Result entries, one clock gate per entry
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < 32; r++) begin : g_entry
      logic        entry_clock;
      logic [31:0] entry;

      wse_clock_gate u_entry_gate (
        .clk          (clk),
        .enable       (result_valid && write_buffer == 1'(b) && result_row == 5'(r)),
        .reset_active (!rst_n),
        .test_enable  (scan_en),
        .gated_clk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= result_value;
      end

      assign results[b][r] = entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (result_valid && write_buffer == 1'(b) && result_row == 5'd0) begin
        packet_row_block[b] <= result_row_block;
      end
    end
  end

  // Write progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_row    <= '0;
    end else if (result_valid) begin
      write_row <= write_row + 5'd1;
      if (write_row == 5'd31) begin
        write_buffer <= !write_buffer;
      end
    end
  end

  // A beat is ready once both of its rows are written
  assign beat_ready  = filled[read_buffer] |
                       (reserved[read_buffer] & (read_buffer == write_buffer) & (write_row > {read_beat, 1'b1}));
  assign send        = beat_ready & (credits != 4'd0);
  assign packet_sent = send & (read_beat == 4'd15);

  // A one-hot copy of the read position drives the output multiplexer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      read_beat   <= '0;
      read_select <= 32'd1;
    end else if (send) begin
      read_beat   <= read_beat + 4'd1;
      read_select <= {read_select[30:0], read_select[31]};
      if (packet_sent) begin
        read_buffer <= !read_buffer;
      end
    end
  end

  // Reservations, taken in the same order as the buffers fill
  logic reserve_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved       <= '0;
      filled         <= '0;
      reserve_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (reserve && reserve_buffer == 1'(b)) begin
          reserved[b] <= 1'b1;
        end else if (packet_sent && read_buffer == 1'(b)) begin
          reserved[b] <= 1'b0;
        end
        if (result_valid && write_row == 5'd31 && write_buffer == 1'(b)) begin
          filled[b] <= 1'b1;
        end else if (packet_sent && read_buffer == 1'(b)) begin
          filled[b] <= 1'b0;
        end
      end
      if (reserve) begin
        reserve_buffer <= !reserve_buffer;
      end
    end
  end

  assign drain_free  = !reserved[reserve_buffer];
  assign drain_empty = !(|reserved);

  // Result credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(RES_CREDITS);
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, res_credit};
    end
  end

  // Result stream
  logic output_clock;

  wse_clock_gate u_output_gate (
    .clk          (clk),
    .enable       (send),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (output_clock)
  );

  logic [63:0] beat_data;

  always_comb begin
    beat_data = '0;
    for (int i = 0; i < 32; i++) begin
      beat_data = beat_data | ({64{read_select[i]}} & {results[i / 16][2 * (i % 16) + 1], results[i / 16][2 * (i % 16)]});
    end
  end

  always_ff @(posedge output_clock) begin
    res_data      <= beat_data;
    res_row_block <= packet_row_block[read_buffer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      res_valid <= send;
      res_last  <= packet_sent;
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

  // Invariants
  property result_has_room;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      result_valid |-> reserved[write_buffer];
  endproperty

  assert property (result_has_room);

  property rows_in_order;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      result_valid |-> result_row == write_row;
  endproperty

  assert property (rows_in_order);

  property credits_in_range;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      credits <= 4'(RES_CREDITS);
  endproperty

  assert property (credits_in_range);
`endif

endmodule
