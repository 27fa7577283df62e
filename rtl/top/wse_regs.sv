// Register file and register port

module wse_regs #(
  parameter int LANES = 128
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reg_clk,
  input  logic            reg_rst_n,
  input  logic            csr_req,
  input  logic            csr_we,
  input  logic [7:0]      csr_addr,
  input  logic [31:0]     csr_wdata,
  output logic            csr_ack,
  output logic [31:0]     csr_rdata,
  input  logic [3:0]      slice_idle,
  input  logic [3:0][15:0] slice_head,
  input  logic [3:0]      slice_err_slot_held,
  input  logic [3:0]      slice_err_seq_below,
  input  logic [3:0]      slice_err_seq_dup,
  input  logic [3:0]      slice_err_row_block,
  input  logic [3:0][1:0] slice_err_stack,
  input  logic [3:0]      rx_slot_range,
  input  logic [3:0]      rx_slot_owner,
  input  logic [3:0]      rx_framing,
  input  logic [3:0]      rx_discard,
  input  logic            loaded,
  input  logic            active_valid,
  input  logic            act_overrun,
  input  logic            aborting,
  input  logic            granting,
  input  logic            res_empty,
  output logic [3:0]      rx_job_running,
  output logic [3:0]      rx_job_abort,
  output logic            switch_job_abort,
  output logic            credit_job_abort,
  output logic            act_job_start,
  output logic            act_job_abort,
  output logic            job_reuse,
  output logic [6:0]      job_cblocks,
  output logic [3:0]      slice_job_start,
  output logic [3:0]      slice_job_abort,
  output logic [3:0][6:0] slice_job_cblocks
);

  // Register side, on reg_clk
  // The request level and the held address, data and direction cross to the
  // core together. The core samples the held fields only after the request
  // has passed its synchronizer, so they are stable by then.
  logic        port_request;
  logic        port_write;
  logic [5:0]  port_offset;
  logic [23:0] port_wdata;
  logic [1:0]  unused_byte_offset;
  logic [7:0]  unused_wdata_top;
  logic        port_ack;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        port_start;
  logic        port_done;

  assign unused_byte_offset = csr_addr[1:0];
  assign unused_wdata_top   = csr_wdata[31:24];

  assign port_start = !port_request & !csr_ack & csr_req & !port_ack;
  assign port_done  = port_request & port_ack;

  wse_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_ack),
    .sync_out (port_ack)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_request <= 1'b0;
      csr_ack      <= 1'b0;
    end else if (port_start) begin
      port_request <= 1'b1;
    end else if (port_done) begin
      port_request <= 1'b0;
      csr_ack      <= 1'b1;
    end else if (csr_ack && !csr_req && !port_ack) begin
      csr_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_start) begin
      port_write  <= csr_we;
      port_offset <= csr_addr[7:2];
      port_wdata  <= csr_wdata[23:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_done) begin
      csr_rdata <= core_rdata;
    end
  end

  // Core side of the handshake
  // An access is carried out once, in the cycle the request first shows and
  // the acknowledge is still low. A core reset clears the acknowledge, so a
  // request still held after the reset is carried out again.
  logic core_request;
  logic access;
  logic write;

  wse_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_request),
    .sync_out (core_request)
  );

  assign access = core_request & !core_ack;
  assign write  = access & port_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!core_request) begin
      core_ack <= 1'b0;
    end
  end

  // Register the slice outputs
  logic [3:0]       idle_q;
  logic [3:0][15:0] head_q;
  logic [3:0]       held_q;
  logic [3:0]       below_q;
  logic [3:0]       dup_q;
  logic [3:0]       row_block_q;
  logic [3:0][1:0]  stack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q      <= 4'd0;
      held_q      <= 4'd0;
      below_q     <= 4'd0;
      dup_q       <= 4'd0;
      row_block_q <= 4'd0;
    end else begin
      idle_q      <= slice_idle;
      held_q      <= slice_err_slot_held;
      below_q     <= slice_err_seq_below;
      dup_q       <= slice_err_seq_dup;
      row_block_q <= slice_err_row_block;
    end
  end

  always_ff @(posedge clk) begin
    head_q  <= slice_head;
    stack_q <= slice_err_stack;
  end

  // Job control
  logic       ctrl_write;
  logic       abort_request;
  logic       start_request;
  logic [6:0] cblocks_field;
  logic       cblocks_legal;
  logic       source_ready;
  logic       start_allowed;
  logic       abort_accept;
  logic       start_accept;
  logic       start_refused;

  assign ctrl_write    = write & (port_offset == 6'd1);
  assign abort_request = ctrl_write & port_wdata[1];
  assign start_request = ctrl_write & port_wdata[0] & !port_wdata[1];
  assign cblocks_field = port_wdata[14:8];
  assign cblocks_legal = (cblocks_field != 7'd0) & (cblocks_field <= 7'd64);
  assign source_ready  = port_wdata[2] ? active_valid : loaded;
  assign start_allowed = (&idle_q) & res_empty & !aborting & !granting & cblocks_legal & source_ready;

  // An abort during an abort changes nothing
  assign abort_accept  = abort_request & !aborting;
  assign start_accept  = start_request & start_allowed;
  assign start_refused = start_request & !start_allowed;

  // Job state, with a copy of each pulse and level for every unit
  logic job_running;
  logic job_start;
  logic job_abort;
  logic running_next;

  assign running_next = !abort_accept & (job_running | start_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_running      <= 1'b0;
      rx_job_running   <= 4'd0;
      job_start        <= 1'b0;
      job_abort        <= 1'b0;
      rx_job_abort     <= 4'd0;
      switch_job_abort <= 1'b0;
      credit_job_abort <= 1'b0;
      act_job_start    <= 1'b0;
      act_job_abort    <= 1'b0;
    end else begin
      job_running      <= running_next;
      rx_job_running   <= {4{running_next}};
      job_start        <= start_accept;
      job_abort        <= abort_accept;
      rx_job_abort     <= {4{abort_accept}};
      switch_job_abort <= abort_accept;
      credit_job_abort <= abort_accept;
      act_job_start    <= start_accept;
      act_job_abort    <= abort_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_reuse   <= 1'b0;
      job_cblocks <= 7'd0;
    end else if (start_accept) begin
      job_reuse   <= port_wdata[2];
      job_cblocks <= cblocks_field;
    end
  end

  // Job registers next to each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_job_start <= 4'd0;
      slice_job_abort <= 4'd0;
    end else begin
      slice_job_start <= {4{job_start}};
      slice_job_abort <= {4{job_abort}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_job_cblocks <= '0;
    end else if (job_start) begin
      slice_job_cblocks <= {4{job_cblocks}};
    end
  end

  // Sticky errors
  logic [23:0] err_tile;
  logic [5:0]  err_job;
  logic [23:0] tile_set;
  logic [5:0]  job_set;
  logic [23:0] tile_clear;
  logic [5:0]  job_clear;
  logic [3:0][3:0] stack_match;

  // Decode the stack of each slice error, [stack][slice]
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        stack_match[p][s] = stack_q[s] == 2'(p);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tile_set[p]      = rx_slot_range[p];
      tile_set[4 + p]  = rx_slot_owner[p];
      tile_set[8 + p]  = rx_framing[p];
      tile_set[12 + p] = |(held_q & stack_match[p]);
      tile_set[16 + p] = |(below_q & stack_match[p]);
      tile_set[20 + p] = |(dup_q & stack_match[p]);
    end
  end

  assign job_set    = {act_overrun, start_refused, row_block_q};
  assign tile_clear = (write && port_offset == 6'd3) ? port_wdata[23:0] : 24'd0;
  assign job_clear  = (write && port_offset == 6'd4) ? port_wdata[5:0] : 6'd0;

  // A new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tile <= 24'd0;
      err_job  <= 6'd0;
    end else begin
      err_tile <= (err_tile & ~tile_clear) | tile_set;
      err_job  <= (err_job & ~job_clear) | job_set;
    end
  end

  // Discard count
  logic [15:0] discards;
  logic [2:0]  discard_sum;
  logic [16:0] discard_total;

  assign discard_sum   = 3'(rx_discard[0]) + 3'(rx_discard[1]) + 3'(rx_discard[2]) + 3'(rx_discard[3]);
  assign discard_total = 17'(discards) + 17'(discard_sum);

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      discards <= 16'd0;
    end else begin
      discards <= discard_total[16] ? 16'hFFFF : discard_total[15:0];
    end
  end

  // Read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {9'd0, job_cblocks, 3'd0, res_empty, idle_q, 3'd0, granting, aborting, active_valid, loaded, job_running};

  always_comb begin
    case (port_offset)
      6'd0:    read_value = {16'h5753, 8'(LANES), 8'h01};
      6'd2:    read_value = status;
      6'd3:    read_value = {8'd0, err_tile};
      6'd4:    read_value = {26'd0, err_job};
      6'd5:    read_value = {16'd0, discards};
      6'd6:    read_value = {16'd0, head_q[0]};
      6'd7:    read_value = {16'd0, head_q[1]};
      6'd8:    read_value = {16'd0, head_q[2]};
      6'd9:    read_value = {16'd0, head_q[3]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= port_write ? 32'd0 : read_value;
    end
  end

endmodule
