// Slice scan shift check

`timescale 1ps / 1ps

module scan_shift_slice;

  localparam int PERIOD_PS = 4000;

  logic        clk = 1'b0;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        done;

  always #(PERIOD_PS / 2) clk = ~clk;

  scan_shift_checker u_checker (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  // Hold the functional inputs idle and out of reset
  wse_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_first      (1'b0),
    .in_cut        (1'b0),
    .in_data       (512'd0),
    .act_valid     (1'b0),
    .act_data      (64'd0),
    .act_credit    (),
    .res_valid     (),
    .res_data      (),
    .res_last      (),
    .res_row_block (),
    .res_credit    (1'b0),
    .rel_valid     (),
    .rel_slot      (),
    .job_start     (1'b0),
    .job_abort     (1'b0),
    .job_cblocks   (7'd1),
    .abort_done    (),
    .idle          (),
    .head          (),
    .err_slot_held (),
    .err_seq_below (),
    .err_seq_dup   (),
    .err_row_block (),
    .err_stack     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always @(posedge done) $finish;

endmodule
