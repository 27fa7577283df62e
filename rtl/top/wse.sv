// Tarim-WSE top level

module wse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         d2d0_rx_valid,
  output logic         d2d0_rx_ready,
  input  logic         d2d0_rx_first,
  input  logic [511:0] d2d0_rx_data,
  output logic [3:0]   d2d0_crd_valid,
  output logic [15:0]  d2d0_crd_slot,
  output logic         d2d0_crd_init,
  input  logic         d2d1_rx_valid,
  output logic         d2d1_rx_ready,
  input  logic         d2d1_rx_first,
  input  logic [511:0] d2d1_rx_data,
  output logic [3:0]   d2d1_crd_valid,
  output logic [15:0]  d2d1_crd_slot,
  output logic         d2d1_crd_init,
  input  logic         d2d2_rx_valid,
  output logic         d2d2_rx_ready,
  input  logic         d2d2_rx_first,
  input  logic [511:0] d2d2_rx_data,
  output logic [3:0]   d2d2_crd_valid,
  output logic [15:0]  d2d2_crd_slot,
  output logic         d2d2_crd_init,
  input  logic         d2d3_rx_valid,
  output logic         d2d3_rx_ready,
  input  logic         d2d3_rx_first,
  input  logic [511:0] d2d3_rx_data,
  output logic [3:0]   d2d3_crd_valid,
  output logic [15:0]  d2d3_crd_slot,
  output logic         d2d3_crd_init,
  input  logic         s_axis_act_tvalid,
  output logic         s_axis_act_tready,
  input  logic [255:0] s_axis_act_tdata,
  input  logic         s_axis_act_tlast,
  output logic         m_axis_res_tvalid,
  input  logic         m_axis_res_tready,
  output logic [255:0] m_axis_res_tdata,
  output logic         m_axis_res_tlast,
  output logic [1:0]   m_axis_res_tid,
  output logic [15:0]  m_axis_res_tuser,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int LANES = 128;

  // Resets
  // Each reset enters a synchronizer in its own domain. The core reset then
  // passes one register per unit of the top and one per slice, which
  // registers it once more, so that no single net reaches every flop.
  logic       core_rst_sync_n;
  logic [3:0] rx_rst_n;
  logic       switch_rst_n;
  logic       credit_rst_n;
  logic       act_rst_n;
  logic       result_rst_n;
  logic       regs_rst_n;
  logic [3:0] slice_rst_n;
  logic       reg_rst_sync_n;

  wse_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  wse_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rx_rst_n     <= {4{core_rst_sync_n}};
    switch_rst_n <= core_rst_sync_n;
    credit_rst_n <= core_rst_sync_n;
    act_rst_n    <= core_rst_sync_n;
    result_rst_n <= core_rst_sync_n;
    regs_rst_n   <= core_rst_sync_n;
    slice_rst_n  <= {4{core_rst_sync_n}};
  end

  // Scan chains are stitched after placement
  logic [39:0]     unused_scan_in;
  logic [3:0][7:0] unused_slice_scan_out;

  assign unused_scan_in = scan_in;
  assign scan_out       = 40'd0;

  // Adapter ports by stack
  logic [3:0]        rx_valid;
  logic [3:0]        rx_ready;
  logic [3:0]        rx_first;
  logic [3:0][511:0] rx_data;
  logic [3:0][3:0]   crd_valid;
  logic [3:0][15:0]  crd_slot;
  logic [3:0]        crd_init;

  assign rx_valid = {d2d3_rx_valid, d2d2_rx_valid, d2d1_rx_valid, d2d0_rx_valid};
  assign rx_first = {d2d3_rx_first, d2d2_rx_first, d2d1_rx_first, d2d0_rx_first};
  assign rx_data  = {d2d3_rx_data, d2d2_rx_data, d2d1_rx_data, d2d0_rx_data};

  assign d2d0_rx_ready  = rx_ready[0];
  assign d2d1_rx_ready  = rx_ready[1];
  assign d2d2_rx_ready  = rx_ready[2];
  assign d2d3_rx_ready  = rx_ready[3];
  assign d2d0_crd_valid = crd_valid[0];
  assign d2d1_crd_valid = crd_valid[1];
  assign d2d2_crd_valid = crd_valid[2];
  assign d2d3_crd_valid = crd_valid[3];
  assign d2d0_crd_slot  = crd_slot[0];
  assign d2d1_crd_slot  = crd_slot[1];
  assign d2d2_crd_slot  = crd_slot[2];
  assign d2d3_crd_slot  = crd_slot[3];
  assign d2d0_crd_init  = crd_init[0];
  assign d2d1_crd_init  = crd_init[1];
  assign d2d2_crd_init  = crd_init[2];
  assign d2d3_crd_init  = crd_init[3];

  // Job state
  logic [3:0]      rx_job_running;
  logic [3:0]      rx_job_abort;
  logic            switch_job_abort;
  logic            credit_job_abort;
  logic            act_job_start;
  logic            act_job_abort;
  logic            job_reuse;
  logic [6:0]      job_cblocks;
  logic [3:0]      slice_job_start;
  logic [3:0]      slice_job_abort;
  logic [3:0][6:0] slice_job_cblocks;

  // Slice ports
  logic [3:0]        in_valid;
  logic [3:0]        in_first;
  logic [3:0]        in_cut;
  logic [3:0][511:0] in_data;
  logic [3:0]        act_valid;
  logic [3:0][63:0]  act_data;
  logic [3:0]        act_credit;
  logic [3:0]        res_valid;
  logic [3:0][63:0]  res_data;
  logic [3:0]        res_last;
  logic [3:0][15:0]  res_row_block;
  logic [3:0]        res_credit;
  logic [3:0]        rel_valid;
  logic [3:0][3:0]   rel_slot;
  logic [3:0]        abort_done;
  logic [3:0]        slice_idle;
  logic [3:0][15:0]  slice_head;
  logic [3:0]        err_slot_held;
  logic [3:0]        err_seq_below;
  logic [3:0]        err_seq_dup;
  logic [3:0]        err_row_block;
  logic [3:0][1:0]   err_stack;

  // Receive paths
  logic [3:0][3:0]   request_set;
  logic [3:0]        grant;
  logic [3:0][3:0]   send;
  logic [3:0]        send_last;
  logic [3:0][511:0] head_data;
  logic [3:0][3:0]   cut;
  logic [3:0]        rx_slot_range;
  logic [3:0]        rx_slot_owner;
  logic [3:0]        rx_framing;
  logic [3:0]        rx_discard;
  logic [3:0][3:0]   credit_valid;
  logic [15:0]       credit_slot;
  logic [3:0]        credit_init;

  for (genvar p = 0; p < 4; p++) begin : g_rx
    wse_rx #(
      .STACK (2'(p))
    ) u_rx (
      .clk            (clk),
      .rst_n          (rx_rst_n[p]),
      .scan_en        (scan_en),
      .rx_valid       (rx_valid[p]),
      .rx_ready       (rx_ready[p]),
      .rx_first       (rx_first[p]),
      .rx_data        (rx_data[p]),
      .crd_valid      (crd_valid[p]),
      .crd_slot       (crd_slot[p]),
      .crd_init       (crd_init[p]),
      .credit_valid   (credit_valid[p]),
      .credit_slot    (credit_slot),
      .credit_init    (credit_init[p]),
      .job_running    (rx_job_running[p]),
      .job_abort      (rx_job_abort[p]),
      .request_set    (request_set[p]),
      .grant          (grant[p]),
      .send           (send[p]),
      .send_last      (send_last[p]),
      .head_data      (head_data[p]),
      .cut            (cut[p]),
      .err_slot_range (rx_slot_range[p]),
      .err_slot_owner (rx_slot_owner[p]),
      .err_framing    (rx_framing[p]),
      .discard        (rx_discard[p])
    );
  end

  // Tile switch
  wse_switch u_switch (
    .clk         (clk),
    .rst_n       (switch_rst_n),
    .job_abort   (switch_job_abort),
    .request_set (request_set),
    .send        (send),
    .send_last   (send_last),
    .cut         (cut),
    .head_data   (head_data),
    .grant       (grant),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_cut      (in_cut),
    .in_data     (in_data)
  );

  // Credit manager
  logic aborting;
  logic granting;

  wse_credit u_credit (
    .clk          (clk),
    .rst_n        (credit_rst_n),
    .job_abort    (credit_job_abort),
    .rel_valid    (rel_valid),
    .rel_slot     (rel_slot),
    .abort_done   (abort_done),
    .credit_valid (credit_valid),
    .credit_slot  (credit_slot),
    .credit_init  (credit_init),
    .aborting     (aborting),
    .granting     (granting)
  );

  // Activation store
  logic loaded;
  logic active_valid;
  logic act_overrun;

  wse_act_store u_act_store (
    .clk               (clk),
    .rst_n             (act_rst_n),
    .scan_en           (scan_en),
    .s_axis_act_tvalid (s_axis_act_tvalid),
    .s_axis_act_tready (s_axis_act_tready),
    .s_axis_act_tdata  (s_axis_act_tdata),
    .s_axis_act_tlast  (s_axis_act_tlast),
    .job_start         (act_job_start),
    .job_abort         (act_job_abort),
    .job_reuse         (job_reuse),
    .job_cblocks       (job_cblocks),
    .act_credit        (act_credit),
    .act_valid         (act_valid),
    .act_data          (act_data),
    .loaded            (loaded),
    .active_valid      (active_valid),
    .err_overrun       (act_overrun)
  );

  // Result assembly
  logic res_empty;

  wse_result u_result (
    .clk               (clk),
    .rst_n             (result_rst_n),
    .scan_en           (scan_en),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_last          (res_last),
    .res_row_block     (res_row_block),
    .res_credit        (res_credit),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tid    (m_axis_res_tid),
    .m_axis_res_tuser  (m_axis_res_tuser),
    .empty             (res_empty)
  );

  // Registers
  wse_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (regs_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_sync_n),
    .csr_req             (csr_req),
    .csr_we              (csr_we),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata),
    .slice_idle          (slice_idle),
    .slice_head          (slice_head),
    .slice_err_slot_held (err_slot_held),
    .slice_err_seq_below (err_seq_below),
    .slice_err_seq_dup   (err_seq_dup),
    .slice_err_row_block (err_row_block),
    .slice_err_stack     (err_stack),
    .rx_slot_range       (rx_slot_range),
    .rx_slot_owner       (rx_slot_owner),
    .rx_framing          (rx_framing),
    .rx_discard          (rx_discard),
    .loaded              (loaded),
    .active_valid        (active_valid),
    .act_overrun         (act_overrun),
    .aborting            (aborting),
    .granting            (granting),
    .res_empty           (res_empty),
    .rx_job_running      (rx_job_running),
    .rx_job_abort        (rx_job_abort),
    .switch_job_abort    (switch_job_abort),
    .credit_job_abort    (credit_job_abort),
    .act_job_start       (act_job_start),
    .act_job_abort       (act_job_abort),
    .job_reuse           (job_reuse),
    .job_cblocks         (job_cblocks),
    .slice_job_start     (slice_job_start),
    .slice_job_abort     (slice_job_abort),
    .slice_job_cblocks   (slice_job_cblocks)
  );

  // Slice 0
  wse_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .in_valid      (in_valid[0]),
    .in_first      (in_first[0]),
    .in_cut        (in_cut[0]),
    .in_data       (in_data[0]),
    .act_valid     (act_valid[0]),
    .act_data      (act_data[0]),
    .act_credit    (act_credit[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .res_last      (res_last[0]),
    .res_row_block (res_row_block[0]),
    .res_credit    (res_credit[0]),
    .rel_valid     (rel_valid[0]),
    .rel_slot      (rel_slot[0]),
    .job_start     (slice_job_start[0]),
    .job_abort     (slice_job_abort[0]),
    .job_cblocks   (slice_job_cblocks[0]),
    .abort_done    (abort_done[0]),
    .idle          (slice_idle[0]),
    .head          (slice_head[0]),
    .err_slot_held (err_slot_held[0]),
    .err_seq_below (err_seq_below[0]),
    .err_seq_dup   (err_seq_dup[0]),
    .err_row_block (err_row_block[0]),
    .err_stack     (err_stack[0]),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (unused_slice_scan_out[0])
  );

  // Slice 1
  wse_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .in_valid      (in_valid[1]),
    .in_first      (in_first[1]),
    .in_cut        (in_cut[1]),
    .in_data       (in_data[1]),
    .act_valid     (act_valid[1]),
    .act_data      (act_data[1]),
    .act_credit    (act_credit[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .res_last      (res_last[1]),
    .res_row_block (res_row_block[1]),
    .res_credit    (res_credit[1]),
    .rel_valid     (rel_valid[1]),
    .rel_slot      (rel_slot[1]),
    .job_start     (slice_job_start[1]),
    .job_abort     (slice_job_abort[1]),
    .job_cblocks   (slice_job_cblocks[1]),
    .abort_done    (abort_done[1]),
    .idle          (slice_idle[1]),
    .head          (slice_head[1]),
    .err_slot_held (err_slot_held[1]),
    .err_seq_below (err_seq_below[1]),
    .err_seq_dup   (err_seq_dup[1]),
    .err_row_block (err_row_block[1]),
    .err_stack     (err_stack[1]),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (unused_slice_scan_out[1])
  );

  // Slice 2
  wse_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .in_valid      (in_valid[2]),
    .in_first      (in_first[2]),
    .in_cut        (in_cut[2]),
    .in_data       (in_data[2]),
    .act_valid     (act_valid[2]),
    .act_data      (act_data[2]),
    .act_credit    (act_credit[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .res_last      (res_last[2]),
    .res_row_block (res_row_block[2]),
    .res_credit    (res_credit[2]),
    .rel_valid     (rel_valid[2]),
    .rel_slot      (rel_slot[2]),
    .job_start     (slice_job_start[2]),
    .job_abort     (slice_job_abort[2]),
    .job_cblocks   (slice_job_cblocks[2]),
    .abort_done    (abort_done[2]),
    .idle          (slice_idle[2]),
    .head          (slice_head[2]),
    .err_slot_held (err_slot_held[2]),
    .err_seq_below (err_seq_below[2]),
    .err_seq_dup   (err_seq_dup[2]),
    .err_row_block (err_row_block[2]),
    .err_stack     (err_stack[2]),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (unused_slice_scan_out[2])
  );

  // Slice 3
  wse_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .in_valid      (in_valid[3]),
    .in_first      (in_first[3]),
    .in_cut        (in_cut[3]),
    .in_data       (in_data[3]),
    .act_valid     (act_valid[3]),
    .act_data      (act_data[3]),
    .act_credit    (act_credit[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .res_last      (res_last[3]),
    .res_row_block (res_row_block[3]),
    .res_credit    (res_credit[3]),
    .rel_valid     (rel_valid[3]),
    .rel_slot      (rel_slot[3]),
    .job_start     (slice_job_start[3]),
    .job_abort     (slice_job_abort[3]),
    .job_cblocks   (slice_job_cblocks[3]),
    .abort_done    (abort_done[3]),
    .idle          (slice_idle[3]),
    .head          (slice_head[3]),
    .err_slot_held (err_slot_held[3]),
    .err_seq_below (err_seq_below[3]),
    .err_seq_dup   (err_seq_dup[3]),
    .err_row_block (err_row_block[3]),
    .err_stack     (err_stack[3]),
    .scan_en       (scan_en),
    .scan_in       (8'd0),
    .scan_out      (unused_slice_scan_out[3])
  );

endmodule
