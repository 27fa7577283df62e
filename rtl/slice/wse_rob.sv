// Reorder buffer and read schedule

module wse_rob #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_group,
  input  logic [7:0]   write_address,
  input  logic [511:0] write_data,

  input  logic         start,
  input  logic [7:0]   start_address,
  input  logic         start_first,
  input  logic         start_last,
  input  logic [15:0]  start_row_block,
  input  logic         next_valid,
  input  logic [7:0]   next_address,
  input  logic         clear,

  output logic         read_ready,
  output logic         scales_ready,
  output logic         last_issue,
  output logic         reading,
  output logic         pipe_busy,
  output logic         copy,

  output logic         row_valid,
  output logic [1:0]   row_pass,
  output logic [4:0]   row_index,
  output logic [511:0] row_elements,
  output logic [31:0]  row_scales,
  output logic         row_first_tile,
  output logic         row_last_tile,
  output logic [15:0]  row_block
);

  localparam int PASSES = 128 / LANES;

  // Group access requests
  logic [1:0] write_on;

  assign write_on[0] = write_valid & !write_group;
  assign write_on[1] = write_valid & write_group;

  // Read pipeline tags: a at the SRAM, b at its output, c at the read
  // register, d for an early row that waits a cycle
  logic       row_a;
  logic       row_b;
  logic       row_c;
  logic       row_d;
  logic       early_a;
  logic [4:0] index_a;
  logic [4:0] index_b;
  logic [4:0] index_c;
  logic [3:0] group_c;
  logic [3:0] group_select;
  logic [1:0] scale_a;
  logic [1:0] scale_b;
  logic [1:0] scale_c;
  logic       row_load;
  logic [4:0] load_index;

  // Row reader
  logic [4:0] read_row;
  logic [7:0] row_address;
  logic       spacing_ok;
  logic       early;
  logic       row_continue;
  logic       row_issue;
  logic       row_group;
  logic [4:0] row_number;
  logic [7:0] row_read_address;

  assign read_ready   = !reading & spacing_ok & !write_on[0];
  assign row_continue = reading & spacing_ok & !write_on[read_row[0]];
  assign last_issue   = row_continue & (read_row == 5'd31);

  assign row_issue        = start | row_continue;
  assign row_group        = !start & read_row[0];
  assign row_number       = start ? 5'd0 : read_row;
  assign row_read_address = start ? start_address : row_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading  <= 1'b0;
      read_row <= '0;
    end else if (start) begin
      reading  <= 1'b1;
      read_row <= 5'd1;
    end else if (row_continue) begin
      read_row <= read_row + 5'd1;
      if (read_row == 5'd31) begin
        reading <= 1'b0;
      end
    end
  end

  // Rows 2k and 2k+1 share a word address
  always_ff @(posedge clk) begin
    if (start) begin
      row_address <= start_address;
    end else if (row_continue && read_row[0]) begin
      row_address <= row_address + 8'd1;
    end
  end

  // With several passes a read may go one cycle before its slot at the
  // multiply stage and wait a cycle at the read register. Writes alternate
  // groups every cycle, so one of the two cycles is always free.
  if (PASSES > 1) begin : g_spacing
    logic [2:0] pass_wait;

    assign spacing_ok = pass_wait <= 3'd1;
    assign early      = pass_wait != 3'd0;

    // Count down to the next row's slot at the multiply stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_wait <= '0;
      end else if (row_issue) begin
        pass_wait <= 3'(PASSES - 1) + {2'd0, early};
      end else if (pass_wait != 3'd0) begin
        pass_wait <= pass_wait - 3'd1;
      end
    end
  end else begin : g_every_cycle
    assign spacing_ok = 1'b1;
    assign early      = 1'b0;
  end

  // Tile flags, taken by the multiply stage with row 0
  logic        tile_first;
  logic        tile_last;
  logic [15:0] tile_row_block;

  always_ff @(posedge clk) begin
    if (start) begin
      tile_first     <= start_first;
      tile_last      <= start_last;
      tile_row_block <= start_row_block;
    end
  end

  // Scale prefetch for the tile at the head
  logic [1:0] scale_issued;
  logic [1:0] scale_loaded;
  logic [1:0] scale_read;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      scale_read[g] = next_valid & !scale_issued[g] & !write_on[g] & !(row_issue && row_group == 1'(g)) &
                      !(row_a && early_a && index_a[0] == 1'(g));
    end
  end

  // The flags follow the head's tile, and a read still in flight when that
  // tile is cut or started lands unflagged
  always_ff @(posedge clk) begin
    if (!rst_n || start || !next_valid) begin
      scale_issued <= '0;
    end else begin
      scale_issued <= scale_issued | scale_read;
    end
  end

  assign scales_ready = &scale_loaded;

  // SRAM inputs, registered beside each macro
  logic [1:0][3:0]        sram_ce;
  logic [1:0][3:0]        sram_we;
  logic [1:0][3:0][7:0]   sram_address;
  logic [3:0][127:0]      sram_wdata;
  logic [1:0][3:0][127:0] sram_rdata;
  logic [1:0][3:0][127:0] sram_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        for (int j = 0; j < 4; j++) begin
          sram_ce[g][j] <= write_on[g] | (row_issue & (row_group == 1'(g))) | scale_read[g];
          sram_we[g][j] <= write_on[g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int j = 0; j < 4; j++) begin
        if (write_on[g]) begin
          sram_address[g][j] <= write_address;
        end else if (row_issue && row_group == 1'(g)) begin
          sram_address[g][j] <= row_read_address;
        end else begin
          sram_address[g][j] <= next_address;
        end
      end
    end
  end

  // Advance the read pipeline tags
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_a   <= 1'b0;
      row_b   <= 1'b0;
      row_c   <= 1'b0;
      scale_a <= '0;
      scale_b <= '0;
      scale_c <= '0;
    end else begin
      row_a   <= row_issue;
      row_b   <= row_a;
      row_c   <= row_b;
      scale_a <= scale_read;
      scale_b <= scale_a;
      scale_c <= scale_b;
    end
  end

  // One copy of the group select per column
  always_ff @(posedge clk) begin
    index_a <= row_number;
    index_b <= index_a;
    index_c <= index_b;
    group_c <= {4{index_b[0]}};
  end

  // Early rows wait a cycle at stage d
  if (PASSES > 1) begin : g_late
    logic       early_b;
    logic       early_c;
    logic [4:0] index_d;
    logic [3:0] group_d;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        row_d <= 1'b0;
      end else begin
        row_d <= row_c & early_c;
      end
    end

    always_ff @(posedge clk) begin
      early_a <= early;
      early_b <= early_a;
      early_c <= early_b;
      index_d <= index_c;
      group_d <= group_c;
    end

    assign row_load     = (row_c & !early_c) | row_d;
    assign load_index   = row_d ? index_d : index_c;
    assign group_select = row_d ? group_d : group_c;
  end else begin : g_direct
    assign early_a      = early;
    assign row_d        = 1'b0;
    assign row_load     = row_c;
    assign load_index   = index_c;
    assign group_select = group_c;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || !next_valid) begin
      scale_loaded <= '0;
    end else begin
      scale_loaded <= scale_loaded | scale_c;
    end
  end

  assign pipe_busy = row_a | row_b | row_c | row_d | row_valid | (|scale_a) | (|scale_b) | (|scale_c);
  assign copy      = row_load & (load_index == 5'd0);

  // Bank groups: SRAM j of each group holds MX block j
  logic [1:0] out_enable;
  logic [1:0] out_clock;
  logic [3:0] wdata_clock;

  assign out_enable[0] = (row_b & !index_b[0]) | scale_b[0];
  assign out_enable[1] = (row_b & index_b[0]) | scale_b[1];

  for (genvar j = 0; j < 4; j++) begin : g_column
    wse_clock_gate u_wdata_gate (
      .clk          (clk),
      .enable       (write_valid),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (wdata_clock[j])
    );

    logic [127:0] wdata;

    always_ff @(posedge wdata_clock[j]) begin
      wdata <= write_data[128*j +: 128];
    end

    assign sram_wdata[j] = wdata;
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    wse_clock_gate u_out_gate (
      .clk          (clk),
      .enable       (out_enable[g]),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (out_clock[g])
    );

    for (genvar j = 0; j < 4; j++) begin : g_block
      wse_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (sram_ce[g][j]),
        .we    (sram_we[g][j]),
        .addr  (sram_address[g][j]),
        .wdata (sram_wdata[j]),
        .rdata (sram_rdata[g][j])
      );

      logic [127:0] captured;

      always_ff @(posedge out_clock[g]) begin
        captured <= sram_rdata[g][j];
      end

      assign sram_out[g][j] = captured;
    end
  end

  // Scale words of the next tile
  logic [1:0]       next_clock;
  logic [1:0][511:0] next_scales;

  for (genvar g = 0; g < 2; g++) begin : g_next
    wse_clock_gate u_next_gate (
      .clk          (clk),
      .enable       (scale_c[g]),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (next_clock[g])
    );

    logic [511:0] word;

    always_ff @(posedge next_clock[g]) begin
      word <= sram_out[g];
    end

    assign next_scales[g] = word;
  end

  // Scales of the current tile shift down one row per read
  logic          current_clock;
  logic [1023:0] current_scales;
  logic [31:0]   scale_tap;

  wse_clock_gate u_current_gate (
    .clk          (clk),
    .enable       (row_a),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (current_clock)
  );

  always_ff @(posedge current_clock) begin
    if (index_a == 5'd0) begin
      current_scales <= next_scales;
    end else begin
      current_scales <= {32'd0, current_scales[1023:32]};
    end
  end

  // An early row's tap holds until its late load, because the next row
  // reaches stage b no sooner than that
  always_ff @(posedge clk) begin
    if (row_b) begin
      scale_tap <= current_scales[31:0];
    end
  end

  // Multiply stage. Each row and held bit feeds one lane in its own column,
  // so the read registers are split by column and the group select and
  // clock gate are copied per column rather than buffered across the slice.
  logic [3:0] row_clock;

  for (genvar j = 0; j < 4; j++) begin : g_row
    wse_clock_gate u_row_gate (
      .clk          (clk),
      .enable       (row_load),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (row_clock[j])
    );

    logic [127:0] elements;

    always_ff @(posedge row_clock[j]) begin
      elements <= group_select[j] ? sram_out[1][j] : sram_out[0][j];
    end

    assign row_elements[128*j +: 128] = elements;
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_index  <= load_index;
      row_scales <= scale_tap;
    end
    if (copy) begin
      row_first_tile <= tile_first;
      row_last_tile  <= tile_last;
      row_block      <= tile_row_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_pass  <= '0;
    end else if (row_load) begin
      row_valid <= 1'b1;
      row_pass  <= '0;
    end else if (row_valid && row_pass != 2'(PASSES - 1)) begin
      row_pass  <= row_pass + 2'd1;
    end else begin
      row_valid <= 1'b0;
      row_pass  <= '0;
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
  property no_group_clash;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      !(row_issue && write_on[row_group]);
  endproperty

  assert property (no_group_clash);

  property scales_before_rows;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      start |-> (&scale_loaded) && !reading;
  endproperty

  assert property (scales_before_rows);
`endif

endmodule
