// Top scan shift check

`timescale 1ps / 1ps

module scan_shift_top;

  localparam int PERIOD_PS = 4000;

  // Both clocks shift together, since no timing is simulated
  logic         clk = 1'b0;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         done;

  always #(PERIOD_PS / 2) clk = ~clk;

  scan_shift_checker u_checker (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  // Hold the functional inputs idle and out of reset
  wse dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .reg_clk           (clk),
    .reg_rst_n         (1'b1),
    .d2d0_rx_valid     (1'b0),
    .d2d0_rx_ready     (),
    .d2d0_rx_first     (1'b0),
    .d2d0_rx_data      (512'd0),
    .d2d0_crd_valid    (),
    .d2d0_crd_slot     (),
    .d2d0_crd_init     (),
    .d2d1_rx_valid     (1'b0),
    .d2d1_rx_ready     (),
    .d2d1_rx_first     (1'b0),
    .d2d1_rx_data      (512'd0),
    .d2d1_crd_valid    (),
    .d2d1_crd_slot     (),
    .d2d1_crd_init     (),
    .d2d2_rx_valid     (1'b0),
    .d2d2_rx_ready     (),
    .d2d2_rx_first     (1'b0),
    .d2d2_rx_data      (512'd0),
    .d2d2_crd_valid    (),
    .d2d2_crd_slot     (),
    .d2d2_crd_init     (),
    .d2d3_rx_valid     (1'b0),
    .d2d3_rx_ready     (),
    .d2d3_rx_first     (1'b0),
    .d2d3_rx_data      (512'd0),
    .d2d3_crd_valid    (),
    .d2d3_crd_slot     (),
    .d2d3_crd_init     (),
    .s_axis_act_tvalid (1'b0),
    .s_axis_act_tready (),
    .s_axis_act_tdata  (256'd0),
    .s_axis_act_tlast  (1'b0),
    .m_axis_res_tvalid (),
    .m_axis_res_tready (1'b1),
    .m_axis_res_tdata  (),
    .m_axis_res_tlast  (),
    .m_axis_res_tid    (),
    .m_axis_res_tuser  (),
    .csr_req           (1'b0),
    .csr_we            (1'b0),
    .csr_addr          (8'd0),
    .csr_wdata         (32'd0),
    .csr_ack           (),
    .csr_rdata         (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always @(posedge done) $finish;

endmodule
