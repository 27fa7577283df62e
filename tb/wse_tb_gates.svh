// Clock gate checks on the RTL

// One clock gate, judged at every edge once the first core reset has acted
module wse_tb_gate_check (
  input logic clk,
  input logic gated_clk,
  input logic unit_rst_n,
  input logic demand
);

  import wse_tb_pkg::*;

  bit rose = 1'b0;
  bit armed = 1'b0;
  bit want_open = 1'b0;

  always @(posedge gated_clk) begin
    rose = 1'b1;
  end

  // Judge the last edge, then take the demand for the next one. The gate's
  // latch is open while clk is low, and no enable moves before the next edge.
  always @(negedge clk) begin
    if (armed && rose && !want_open) begin
      fail($sformatf("%m: clock gate open where it must be off"));
    end
    if (armed && !rose && want_open) begin
      fail($sformatf("%m: clock gate off where it must be open"));
    end
    armed     = core_reset_acted;
    want_open = !unit_rst_n || demand;
    rose      = 1'b0;
  end

endmodule

// Every clock gate of one slice
`define WSE_TB_SLICE_GATES(S) \
  if (1) begin : g_slice``S \
    logic [12:0] rows; \
    logic [13:0] lasts; \
    always @(posedge clk) begin \
      rows <= wse_tb.dut.u_slice``S.u_datapath.rst_n ? {rows[11:0], wse_tb.dut.u_slice``S.u_datapath.row_valid} : '0; \
      lasts <= wse_tb.dut.u_slice``S.u_datapath.rst_n ? {lasts[12:0], wse_tb.dut.u_slice``S.u_datapath.row_valid \
                                                          && wse_tb.dut.u_slice``S.u_datapath.row_last_tile} : '0; \
    end \
    for (genvar j = 0; j < 4; j++) begin : g_column \
      wse_tb_gate_check u_write_data ( \
        .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_rob.wdata_clock[j]), \
        .unit_rst_n (wse_tb.dut.u_slice``S.u_rob.rst_n), \
        .demand (wse_tb.dut.u_slice``S.u_rob.write_valid)); \
      wse_tb_gate_check u_row ( \
        .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_rob.row_clock[j]), \
        .unit_rst_n (wse_tb.dut.u_slice``S.u_rob.rst_n), \
        .demand (wse_tb.dut.u_slice``S.u_rob.row_load)); \
      wse_tb_gate_check u_shadow ( \
        .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_act_reg.shadow_clock[j]), \
        .unit_rst_n (wse_tb.dut.u_slice``S.u_act_reg.rst_n), \
        .demand (shift``S)); \
      wse_tb_gate_check u_held ( \
        .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_act_reg.held_clock[j]), \
        .unit_rst_n (wse_tb.dut.u_slice``S.u_act_reg.rst_n), \
        .demand (wse_tb.dut.u_slice``S.u_act_reg.copy)); \
      wse_tb_gate_check u_reduce ( \
        .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_datapath.g_column[j].column_clk), \
        .unit_rst_n (wse_tb.dut.u_slice``S.u_datapath.rst_n), \
        .demand (wse_tb.dut.u_slice``S.u_datapath.row_valid || (|rows[3:0]))); \
    end \
    for (genvar g = 0; g < 2; g++) begin : g_group \
      wse_tb_gate_check u_out ( \
        .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_rob.out_clock[g]), \
        .unit_rst_n (wse_tb.dut.u_slice``S.u_rob.rst_n), \
        .demand (read_lands``S[g])); \
      wse_tb_gate_check u_next ( \
        .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_rob.next_clock[g]), \
        .unit_rst_n (wse_tb.dut.u_slice``S.u_rob.rst_n), \
        .demand (wse_tb.dut.u_slice``S.u_rob.scale_c[g])); \
    end \
    wse_tb_gate_check u_current ( \
      .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_rob.current_clock), \
      .unit_rst_n (wse_tb.dut.u_slice``S.u_rob.rst_n), \
      .demand (wse_tb.dut.u_slice``S.u_rob.row_a)); \
    for (genvar i = 0; i < 8; i++) begin : g_fifo \
      wse_tb_gate_check u_entry ( \
        .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_act_reg.entry_clock[i]), \
        .unit_rst_n (wse_tb.dut.u_slice``S.u_act_reg.rst_n), \
        .demand (take``S && wse_tb.dut.u_slice``S.u_act_reg.write_pointer == 3'(i))); \
    end \
    wse_tb_gate_check u_accum ( \
      .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_datapath.accum_clk), \
      .unit_rst_n (wse_tb.dut.u_slice``S.u_datapath.rst_n), \
      .demand (wse_tb.dut.u_slice``S.u_datapath.row_valid || (|rows) || lasts[13])); \
    for (genvar b = 0; b < 2; b++) begin : g_buffer \
      for (genvar r = 0; r < 32; r++) begin : g_entry \
        wse_tb_gate_check u_result ( \
          .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_drain.g_buffer[b].g_entry[r].entry_clock), \
          .unit_rst_n (wse_tb.dut.u_slice``S.u_drain.rst_n), \
          .demand (wse_tb.dut.u_slice``S.u_drain.result_valid && wse_tb.dut.u_slice``S.u_drain.write_buffer == 1'(b) \
                   && wse_tb.dut.u_slice``S.u_drain.result_row == 5'(r))); \
      end \
    end \
    wse_tb_gate_check u_output ( \
      .clk (clk), .gated_clk (wse_tb.dut.u_slice``S.u_drain.output_clock), \
      .unit_rst_n (wse_tb.dut.u_slice``S.u_drain.rst_n), \
      .demand (wse_tb.dut.u_slice``S.u_drain.send)); \
  end

// Demands of one slice that several gates share
`define WSE_TB_SLICE_TERMS(S) \
  logic take``S; \
  logic shift``S; \
  logic [1:0] read_lands``S; \
  assign take``S = wse_tb.dut.u_slice``S.u_act_reg.beat_valid && !wse_tb.dut.u_slice``S.u_act_reg.aborting \
                   && !wse_tb.dut.u_slice``S.u_act_reg.flush; \
  assign shift``S = wse_tb.dut.u_slice``S.u_act_reg.fifo_count != 4'd0 && !wse_tb.dut.u_slice``S.u_act_reg.flush \
                    && (wse_tb.dut.u_slice``S.u_act_reg.shadow_count != 6'd32 || wse_tb.dut.u_slice``S.u_act_reg.copy); \
  assign read_lands``S[0] = (wse_tb.dut.u_slice``S.u_rob.row_b && !wse_tb.dut.u_slice``S.u_rob.index_b[0]) \
                            || wse_tb.dut.u_slice``S.u_rob.scale_b[0]; \
  assign read_lands``S[1] = (wse_tb.dut.u_slice``S.u_rob.row_b && wse_tb.dut.u_slice``S.u_rob.index_b[0]) \
                            || wse_tb.dut.u_slice``S.u_rob.scale_b[1];

// Every clock gate of the block
module wse_tb_gates (
  input logic clk
);

  initial begin
    $display("clock gates: checked against the RTL's hierarchy");
  end

  // Slices
  `WSE_TB_SLICE_TERMS(0)
  `WSE_TB_SLICE_TERMS(1)
  `WSE_TB_SLICE_TERMS(2)
  `WSE_TB_SLICE_TERMS(3)

  `WSE_TB_SLICE_GATES(0)
  `WSE_TB_SLICE_GATES(1)
  `WSE_TB_SLICE_GATES(2)
  `WSE_TB_SLICE_GATES(3)

  // Receive paths
  for (genvar p = 0; p < 4; p++) begin : g_rx
    wse_tb_gate_check u_strip (
      .clk        (clk),
      .gated_clk  (wse_tb.dut.g_rx[p].u_rx.strip_clk),
      .unit_rst_n (wse_tb.dut.g_rx[p].u_rx.rst_n),
      .demand     (wse_tb.dut.g_rx[p].u_rx.rx_valid && wse_tb.dut.g_rx[p].u_rx.rx_ready)
    );

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic write;

      assign write = wse_tb.dut.g_rx[p].u_rx.strip_valid && wse_tb.dut.g_rx[p].u_rx.write_pointer == 2'(i);

      wse_tb_gate_check u_entry (
        .clk        (clk),
        .gated_clk  (wse_tb.dut.g_rx[p].u_rx.g_entry[i].entry_clk),
        .unit_rst_n (wse_tb.dut.g_rx[p].u_rx.rst_n),
        .demand     (write)
      );
    end
  end

  // Activation store: load, SRAM reads and the four streams
  logic act_accept;
  logic act_load_open;
  logic act_load_cut;

  assign act_accept = wse_tb.dut.u_act_store.s_axis_act_tvalid && wse_tb.dut.u_act_store.s_axis_act_tready;

  // Follow the load from the store's ports. An abort that meets a load in
  // progress, or a beat without tlast in its own cycle, cuts it, and the
  // beats up to its tlast are taken with no write.
  always @(posedge clk) begin
    if (!wse_tb.dut.u_act_store.rst_n) begin
      act_load_open <= 1'b0;
      act_load_cut  <= 1'b0;
    end else if (wse_tb.dut.u_act_store.job_abort) begin
      act_load_open <= 1'b0;
      act_load_cut  <= (act_load_cut || act_load_open || act_accept)
                       && !(act_accept && wse_tb.dut.u_act_store.s_axis_act_tlast);
    end else if (act_accept && wse_tb.dut.u_act_store.s_axis_act_tlast) begin
      act_load_open <= 1'b0;
      act_load_cut  <= 1'b0;
    end else if (wse_tb.dut.u_act_store.job_start && !wse_tb.dut.u_act_store.job_reuse) begin
      act_load_open <= 1'b0;
    end else if (act_accept && !act_load_cut) begin
      act_load_open <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_write
    logic write;

    assign write = act_accept && !act_load_cut && !wse_tb.dut.u_act_store.load_count[9]
                   && !wse_tb.dut.u_act_store.job_abort && wse_tb.dut.u_act_store.write_buffer[b];

    wse_tb_gate_check u_write (
      .clk        (clk),
      .gated_clk  (wse_tb.dut.u_act_store.g_write[b].write_clk),
      .unit_rst_n (wse_tb.dut.u_act_store.rst_n),
      .demand     (write)
    );
  end

  for (genvar k = 0; k < 8; k++) begin : g_sram
    logic lands;

    assign lands = wse_tb.dut.u_act_store.read_stage2[k % 4] && wse_tb.dut.u_act_store.active == 1'(k / 4);

    wse_tb_gate_check u_read (
      .clk        (clk),
      .gated_clk  (wse_tb.dut.u_act_store.g_sram[k].read_clk),
      .unit_rst_n (wse_tb.dut.u_act_store.rst_n),
      .demand     (lands)
    );
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic sends_low;

    assign sends_low = wse_tb.dut.u_act_store.g_stream[s].u_stream.enable
                       && wse_tb.dut.u_act_store.g_stream[s].u_stream.count != 3'd0
                       && wse_tb.dut.u_act_store.g_stream[s].u_stream.credits != 4'd0
                       && !wse_tb.dut.u_act_store.g_stream[s].u_stream.half;

    wse_tb_gate_check u_high (
      .clk        (clk),
      .gated_clk  (wse_tb.dut.u_act_store.g_stream[s].u_stream.high_clk),
      .unit_rst_n (wse_tb.dut.u_act_store.g_stream[s].u_stream.rst_n),
      .demand     (sends_low)
    );

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic lands;

      assign lands = wse_tb.dut.u_act_store.g_stream[s].u_stream.word_valid
                     && !wse_tb.dut.u_act_store.g_stream[s].u_stream.restart
                     && wse_tb.dut.u_act_store.g_stream[s].u_stream.write_pointer == 2'(i);

      wse_tb_gate_check u_entry (
        .clk        (clk),
        .gated_clk  (wse_tb.dut.u_act_store.g_stream[s].u_stream.g_entry[i].entry_clk),
        .unit_rst_n (wse_tb.dut.u_act_store.g_stream[s].u_stream.rst_n),
        .demand     (lands)
      );
    end
  end

  // Result assembly
  for (genvar s = 0; s < 4; s++) begin : g_result
    for (genvar l = 0; l < 2; l++) begin : g_line
      for (genvar m = 0; m < 4; m++) begin : g_lane
        logic write;

        assign write = wse_tb.dut.u_result.res_valid[s] && wse_tb.dut.u_result.write_line[s] == 1'(l)
                       && wse_tb.dut.u_result.write_lane[s] == 2'(m);

        wse_tb_gate_check u_lane (
          .clk        (clk),
          .gated_clk  (wse_tb.dut.u_result.g_slice[s].g_line[l].g_lane[m].lane_clk),
          .unit_rst_n (wse_tb.dut.u_result.rst_n),
          .demand     (write)
        );
      end
    end
  end

  logic result_loads;

  assign result_loads = (!wse_tb.dut.u_result.m_axis_res_tvalid || wse_tb.dut.u_result.m_axis_res_tready)
                        && wse_tb.dut.u_result.candidate != 4'd0;

  wse_tb_gate_check u_result_output (
    .clk        (clk),
    .gated_clk  (wse_tb.dut.u_result.output_clk),
    .unit_rst_n (wse_tb.dut.u_result.rst_n),
    .demand     (result_loads)
  );

endmodule

`undef WSE_TB_SLICE_TERMS
`undef WSE_TB_SLICE_GATES
