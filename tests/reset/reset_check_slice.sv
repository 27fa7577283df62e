// Slice reset check

`timescale 1ps / 1ps

module reset_check_slice;

  localparam int PERIOD_PS     = 740;
  localparam int RESET_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES  = 32;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         act_credit;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_last;
  logic [15:0]  res_row_block;
  logic         rel_valid;
  logic [3:0]   rel_slot;
  logic         abort_done;
  logic         idle;
  logic [15:0]  head;
  logic         err_slot_held;
  logic         err_seq_below;
  logic         err_seq_dup;
  logic         err_row_block;
  logic [1:0]   err_stack;
  logic [7:0]   scan_out;

  always #(PERIOD_PS / 2) clk = ~clk;

  // Hold every input at its idle value
  wse_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_first      (1'b0),
    .in_cut        (1'b0),
    .in_data       (512'd0),
    .act_valid     (1'b0),
    .act_data      (64'd0),
    .act_credit    (act_credit),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_row_block (res_row_block),
    .res_credit    (1'b0),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .job_start     (1'b0),
    .job_abort     (1'b0),
    .job_cblocks   (7'd1),
    .abort_done    (abort_done),
    .idle          (idle),
    .head          (head),
    .err_slot_held (err_slot_held),
    .err_seq_below (err_seq_below),
    .err_seq_dup   (err_seq_dup),
    .err_row_block (err_row_block),
    .err_stack     (err_stack),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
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

  // Data outputs (res_data, res_row_block) and the scan chain ends carry no
  // meaning until a result or a shift, so they stay out of the check.
  task automatic check_controls();
    check_known("act_credit", act_credit);
    check_known("res_valid", res_valid);
    check_known("res_last", res_last);
    check_known("rel_valid", rel_valid);
    check_known("rel_slot", rel_slot, 4);
    check_known("abort_done", abort_done);
    check_known("idle", idle);
    check_known("head", head, 16);
    check_known("err_slot_held", err_slot_held);
    check_known("err_seq_below", err_seq_below);
    check_known("err_seq_dup", err_seq_dup);
    check_known("err_row_block", err_row_block);
    check_known("err_stack", err_stack, 2);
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
    $display("reset check: slice, rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset check: rst_n released at %0t ps", $time);

    // Check the control outputs on each falling edge
    repeat (SETTLE_CYCLES) @(negedge clk);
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
