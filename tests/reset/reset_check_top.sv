// Top reset check

`timescale 1ps / 1ps

module reset_check_top;

  localparam int CLK_PERIOD_PS     = 740;
  localparam int REG_CLK_PERIOD_PS = 4000;
  localparam int RESET_CYCLES      = 16;
  localparam int REG_RESET_CYCLES  = 4;
  localparam int SETTLE_REG_CYCLES = 4;
  localparam int CHECK_CYCLES      = 64;

  logic               clk = 1'b0;
  logic               reg_clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               reg_rst_n = 1'b0;
  logic [3:0]         rx_ready;
  logic [3:0][3:0]    crd_valid;
  logic [3:0][15:0]   crd_slot;
  logic [3:0]         crd_init;
  logic               s_axis_act_tready;
  logic               m_axis_res_tvalid;
  logic [255:0]       m_axis_res_tdata;
  logic               m_axis_res_tlast;
  logic [1:0]         m_axis_res_tid;
  logic [15:0]        m_axis_res_tuser;
  logic               csr_ack;
  logic [31:0]        csr_rdata;
  logic [39:0]        scan_out;

  always #(CLK_PERIOD_PS / 2) clk = ~clk;
  always #(REG_CLK_PERIOD_PS / 2) reg_clk = ~reg_clk;

  // Hold every input at its idle value, with the result sink ready
  wse dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .d2d0_rx_valid     (1'b0),
    .d2d0_rx_ready     (rx_ready[0]),
    .d2d0_rx_first     (1'b0),
    .d2d0_rx_data      (512'd0),
    .d2d0_crd_valid    (crd_valid[0]),
    .d2d0_crd_slot     (crd_slot[0]),
    .d2d0_crd_init     (crd_init[0]),
    .d2d1_rx_valid     (1'b0),
    .d2d1_rx_ready     (rx_ready[1]),
    .d2d1_rx_first     (1'b0),
    .d2d1_rx_data      (512'd0),
    .d2d1_crd_valid    (crd_valid[1]),
    .d2d1_crd_slot     (crd_slot[1]),
    .d2d1_crd_init     (crd_init[1]),
    .d2d2_rx_valid     (1'b0),
    .d2d2_rx_ready     (rx_ready[2]),
    .d2d2_rx_first     (1'b0),
    .d2d2_rx_data      (512'd0),
    .d2d2_crd_valid    (crd_valid[2]),
    .d2d2_crd_slot     (crd_slot[2]),
    .d2d2_crd_init     (crd_init[2]),
    .d2d3_rx_valid     (1'b0),
    .d2d3_rx_ready     (rx_ready[3]),
    .d2d3_rx_first     (1'b0),
    .d2d3_rx_data      (512'd0),
    .d2d3_crd_valid    (crd_valid[3]),
    .d2d3_crd_slot     (crd_slot[3]),
    .d2d3_crd_init     (crd_init[3]),
    .s_axis_act_tvalid (1'b0),
    .s_axis_act_tready (s_axis_act_tready),
    .s_axis_act_tdata  (256'd0),
    .s_axis_act_tlast  (1'b0),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (1'b1),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tid    (m_axis_res_tid),
    .m_axis_res_tuser  (m_axis_res_tuser),
    .csr_req           (1'b0),
    .csr_we            (1'b0),
    .csr_addr          (8'd0),
    .csr_wdata         (32'd0),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .scan_en           (1'b0),
    .scan_in           (40'd0),
    .scan_out          (scan_out)
  );

  int checked;
  int unknown;
  int unknown_at_start;
  bit reporting;

  task automatic check_known(string name, logic [63:0] value, int width = 1);
    string bits;
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (reporting) begin
        bits = $sformatf("%b", value);
        $error("reset check: %s is unknown at %0t ps (%0d'b%s)", name, $time, width,
               bits.substr(64 - width, 63));
      end
    end
  endtask

  // Data outputs (m_axis_res_tdata, m_axis_res_tuser, csr_rdata) are read
  // only beside their valid or acknowledge, so they stay out of the check.
  task automatic check_controls();
    for (int stack = 0; stack < 4; stack++) begin
      check_known($sformatf("d2d%0d_rx_ready", stack), rx_ready[stack]);
      check_known($sformatf("d2d%0d_crd_valid", stack), crd_valid[stack], 4);
      check_known($sformatf("d2d%0d_crd_slot", stack), crd_slot[stack], 16);
      check_known($sformatf("d2d%0d_crd_init", stack), crd_init[stack]);
    end
    check_known("s_axis_act_tready", s_axis_act_tready);
    check_known("m_axis_res_tvalid", m_axis_res_tvalid);
    check_known("m_axis_res_tlast", m_axis_res_tlast);
    check_known("m_axis_res_tid", m_axis_res_tid, 2);
    check_known("csr_ack", csr_ack);
    check_known("scan_out", scan_out, 40);
  endtask

  // Confirm that the outputs start unknown, or the check proves nothing
  initial begin
    @(negedge clk);
    check_controls();
    unknown_at_start = unknown;
    $display("reset check: %0d of %0d outputs unknown at the first falling edge", unknown, checked);
    checked = 0;
    unknown = 0;
    reporting = 1'b1;
  end

  initial begin
    $display("reset check: top, rst_n low for %0d clk cycles, reg_rst_n for %0d reg_clk cycles",
             RESET_CYCLES, REG_RESET_CYCLES);

    // Release each reset after its own minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset check: rst_n released at %0t ps", $time);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("reset check: reg_rst_n released at %0t ps", $time);
      end
    join

    // Check the control outputs on each falling edge of clk
    repeat (SETTLE_REG_CYCLES) @(negedge reg_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_controls();
    end

    if (unknown_at_start == 0) begin
      $display("reset check: FAIL, no output started unknown");
    end else if (unknown == 0) begin
      $display("reset check: %0d of %0d samples known", checked, checked);
      $display("reset check: PASS");
    end else begin
      $display("reset check: %0d of %0d samples unknown", unknown, checked);
      $display("reset check: FAIL");
    end
    $finish;
  end

endmodule
