// Result assembly and output stream

module wse_result (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       res_valid,
  input  logic [3:0][63:0] res_data,
  input  logic [3:0]       res_last,
  input  logic [3:0][15:0] res_row_block,
  output logic [3:0]       res_credit,
  output logic             m_axis_res_tvalid,
  input  logic             m_axis_res_tready,
  output logic [255:0]     m_axis_res_tdata,
  output logic             m_axis_res_tlast,
  output logic [1:0]       m_axis_res_tid,
  output logic [15:0]      m_axis_res_tuser,
  output logic             empty
);

  // Two 256-bit lines per slice hold the eight beats that its credits allow
  logic [3:0][1:0][3:0][63:0] line_data;
  logic [3:0][1:0][15:0]      line_row_block;
  logic [3:0][1:0]            line_last;
  logic [3:0][1:0]            line_full;
  logic [3:0]                 write_line;
  logic [3:0][1:0]            write_lane;
  logic [3:0]                 read_line;
  logic [3:0][3:0]            pending;
  logic [3:0]                 candidate;
  logic [3:0]                 chosen;
  logic                       load;
  logic                       send;
  logic [1:0]                 pointer;

  // Output arbiter, round robin over the slices
  logic [1:0] chosen_index;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate[s] = line_full[s][read_line[s]];
    end
  end

  always_comb begin
    chosen       = 4'd0;
    chosen_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[2'(pointer + 2'(k))]) begin
        chosen       = 4'd1 << 2'(pointer + 2'(k));
        chosen_index = 2'(pointer + 2'(k));
      end
    end
  end

  assign load = !m_axis_res_tvalid | m_axis_res_tready;
  assign send = load & (|candidate);

  // Assembly per slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar l = 0; l < 2; l++) begin : g_line
      for (genvar m = 0; m < 4; m++) begin : g_lane
        logic        lane_clk;
        logic [63:0] data;

        wse_clock_gate u_lane_gate (
          .clk          (clk),
          .enable       (res_valid[s] & (write_line[s] == 1'(l)) & (write_lane[s] == 2'(m))),
          .reset_active (!rst_n),
          .test_enable  (scan_en),
          .gated_clk    (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
          data <= res_data[s];
        end

        assign line_data[s][l][m] = data;

        // Tag the line from its first and last beats
        if (m == 0) begin : g_tag
          logic [15:0] row_block;

          always_ff @(posedge lane_clk) begin
            row_block <= res_row_block[s];
          end

          assign line_row_block[s][l] = row_block;
        end

        if (m == 3) begin : g_end
          logic last;

          always_ff @(posedge lane_clk) begin
            last <= res_last[s];
          end

          assign line_last[s][l] = last;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_line[s] <= 1'b0;
        write_lane[s] <= 2'd0;
        read_line[s]  <= 1'b0;
        line_full[s]  <= 2'd0;
        pending[s]    <= 4'd0;
        res_credit[s] <= 1'b0;
      end else begin
        if (res_valid[s]) begin
          write_lane[s] <= write_lane[s] + 2'd1;
          if (write_lane[s] == 2'd3) begin
            write_line[s] <= !write_line[s];
          end
        end
        for (int l = 0; l < 2; l++) begin
          if (res_valid[s] && write_lane[s] == 2'd3 && write_line[s] == 1'(l)) begin
            line_full[s][l] <= 1'b1;
          end else if (send && chosen[s] && read_line[s] == 1'(l)) begin
            line_full[s][l] <= 1'b0;
          end
        end
        if (send && chosen[s]) begin
          read_line[s] <= !read_line[s];
        end

        // Return a line's four credits one per cycle
        pending[s]    <= pending[s] + ((send && chosen[s]) ? 4'd4 : 4'd0) - 4'(pending[s] != 4'd0);
        res_credit[s] <= pending[s] != 4'd0;
      end
    end
  end

  // Output register
  // Each slice's oldest line is picked by its own read pointer, in parallel
  // with the arbiter, which then selects among four.
  logic              output_clk;
  logic [3:0][255:0] head_line;
  logic [3:0][15:0]  head_row_block;
  logic [3:0]        head_last;
  logic [255:0]      chosen_data;
  logic [15:0]       chosen_row_block;
  logic              chosen_last;

  always_comb begin
    chosen_data      = '0;
    chosen_row_block = '0;
    chosen_last      = 1'b0;
    for (int s = 0; s < 4; s++) begin
      head_line[s]      = line_data[s][read_line[s]];
      head_row_block[s] = line_row_block[s][read_line[s]];
      head_last[s]      = line_last[s][read_line[s]];
      chosen_data       = chosen_data | ({256{chosen[s]}} & head_line[s]);
      chosen_row_block  = chosen_row_block | ({16{chosen[s]}} & head_row_block[s]);
      chosen_last       = chosen_last | (chosen[s] & head_last[s]);
    end
  end

  wse_clock_gate u_output_gate (
    .clk          (clk),
    .enable       (send),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (output_clk)
  );

  // Load the sidebands through the gate so that tready drives few enables
  always_ff @(posedge output_clk) begin
    m_axis_res_tdata <= chosen_data;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      m_axis_res_tlast <= 1'b0;
      m_axis_res_tid   <= 2'd0;
      m_axis_res_tuser <= 16'd0;
      pointer          <= 2'd0;
    end else begin
      m_axis_res_tlast <= chosen_last;
      m_axis_res_tid   <= chosen_index;
      m_axis_res_tuser <= chosen_row_block;
      pointer          <= chosen_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_res_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_res_tvalid <= |candidate;
    end
  end

  // Empty when no slice holds a beat and nothing waits at the port
  assign empty = (line_full == '0) & (write_lane == '0) & !m_axis_res_tvalid;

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

  // A packet ends on a full line, and no line is written twice
  for (genvar s = 0; s < 4; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) res_last[s] |-> (res_valid[s] && write_lane[s] == 2'd3));
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) res_valid[s] |-> !line_full[s][write_line[s]]);
  end
`endif

endmodule
