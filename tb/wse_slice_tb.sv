// Slice testbench: tiles cut short by the next beat 0

`timescale 1ns/1ps

module wse_slice_tb;

  import wse_model_pkg::*;
  import wse_tb_pkg::*;

  localparam int CASES = 2 * SLOTS;
  localparam int RUN_LIMIT = 20000;

  // Clock and reset
  logic clk;
  logic rst_n;
  realtime period;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.740;
    end
    clk = 0;
    forever #(period / 2.0) clk = ~clk;
  end

  // Ports of the slice
  logic         in_valid;
  logic         in_first;
  logic         in_cut;
  logic [511:0] in_data;
  logic         act_valid;
  logic [63:0]  act_data;
  logic         act_credit;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_last;
  logic [15:0]  res_row_block;
  logic         res_credit;
  logic         rel_valid;
  logic [3:0]   rel_slot;
  logic         job_start;
  logic         job_abort;
  logic [6:0]   job_cblocks;
  logic         abort_done;
  logic         idle;
  logic [15:0]  head;
  logic         err_slot_held;
  logic         err_seq_below;
  logic         err_seq_dup;
  logic         err_row_block;
  logic [1:0]   err_stack;
  logic [7:0]   scan_out;

  wse_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_cut        (in_cut),
    .in_data       (in_data),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .act_credit    (act_credit),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_row_block (res_row_block),
    .res_credit    (res_credit),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .job_start     (job_start),
    .job_abort     (job_abort),
    .job_cblocks   (job_cblocks),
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

  // Column block 0, streamed round and round with the FIFO's eight credits
  logic [2047:0] activations;
  bit            streaming = 0;
  int            act_credits = 8;
  int            act_beat = 0;

  always @(posedge clk) begin
    act_valid <= 1'b0;
    if (!rst_n || !streaming) begin
      act_credits = 8;
      act_beat = 0;
    end else begin
      if (act_credit === 1'b1) begin
        act_credits++;
      end
      if (act_credits > 0) begin
        act_valid <= 1'b1;
        act_data <= activations[64 * act_beat +: 64];
        act_beat = (act_beat + 1) % 32;
        act_credits--;
      end
    end
  end

  // Results: one credit back per beat, packets checked against the model
  logic [31:0] expected [$][ROWS];
  logic [15:0] expected_row_block [$];
  int          result_beat = 0;
  int          packets = 0;

  always @(posedge clk) begin
    res_credit <= rst_n && res_valid === 1'b1;
    if (rst_n && res_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail("result beat with no packet expected");
      end else begin
        logic [63:0] want;
        want = {expected[0][2 * result_beat + 1], expected[0][2 * result_beat]};
        if (res_data !== want) begin
          fail($sformatf("row block %0d beat %0d is %016h, expected %016h", expected_row_block[0], result_beat,
                         res_data, want));
        end
        if (res_row_block !== expected_row_block[0]) begin
          fail($sformatf("packet tagged row block %0d, expected %0d", res_row_block, expected_row_block[0]));
        end
        if (res_last !== (result_beat == 15)) begin
          fail($sformatf("res_last %b on beat %0d", res_last, result_beat));
        end
        result_beat++;
        if (result_beat == 16) begin
          result_beat = 0;
          packets++;
          void'(expected.pop_front());
          void'(expected_row_block.pop_front());
        end
      end
    end
  end

  // Releases and header errors
  int released_slot [$];

  always @(posedge clk) begin
    if (rst_n && rel_valid === 1'b1) begin
      released_slot.push_back(int'(rel_slot));
    end
    if (rst_n && (err_slot_held !== 1'b0 || err_seq_below !== 1'b0 || err_seq_dup !== 1'b0
                  || err_row_block !== 1'b0)) begin
      fail($sformatf("header error (held %b below %b dup %b row block %b) for a tile after a short one",
                     err_slot_held, err_seq_below, err_seq_dup, err_row_block));
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // Tile beats at the pins, one per cycle
  task automatic drive(input bit first, input logic [511:0] data);
    @(posedge clk);
    in_valid <= 1'b1;
    in_first <= first;
    in_data  <= data;
  endtask

  task automatic drive_quiet();
    @(posedge clk);
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_data  <= '0;
  endtask

  task automatic expect_results(input wse_tile tile);
    logic [31:0] sums [ROWS];
    for (int r = 0; r < ROWS; r++) begin
      sums[r] = accumulate(32'h0, row_sum(tile.rows[r], tile.scales[r], activations), 1'b1);
    end
    expected.push_back(sums);
    expected_row_block.push_back(16'(tile.row_block));
  endtask

  // Restart the slice with an abort and a start, so that every case begins
  // with free slots and the head at 0
  task automatic restart_job();
    int waited;
    streaming = 0;
    @(posedge clk);
    job_abort <= 1'b1;
    @(posedge clk);
    job_abort <= 1'b0;
    waited = 0;
    while (abort_done !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (abort_done !== 1'b1) begin
      fail("abort not done after 200 cycles");
    end
    job_start <= 1'b1;
    @(posedge clk);
    job_start <= 1'b0;
    repeat (4) @(posedge clk);
    released_slot.delete();
    streaming = 1;
  endtask

  // Send the first beats of a tile in slot held, then a whole tile right
  // behind them, in the same slot or in the next one with the same number
  task automatic send_after_short(input int held, input bit same_slot, input int row_block,
                                  input bench_random source);
    wse_tile short_tile;
    wse_tile tile;
    int beats;
    int waited;

    restart_job();
    short_tile = new(0, 0, row_block, 0, source, DATA_TYPICAL);
    short_tile.slot = held;
    tile = new(0, 0, row_block, 0, source, DATA_TYPICAL);
    tile.slot = same_slot ? held : (held + 1) % SLOTS;
    beats = source.range(2, BEATS_PER_TILE - 1);
    expect_results(tile);

    for (int b = 0; b < beats; b++) begin
      drive(b == 0, short_tile.beat(b));
    end
    for (int b = 0; b < BEATS_PER_TILE; b++) begin
      drive(b == 0, tile.beat(b));
    end
    drive_quiet();

    // Wait for the whole tile's release and packet
    waited = 0;
    while ((released_slot.size() == 0 || expected.size() != 0 || idle !== 1'b1) && waited < 400) begin
      drive_quiet();
      waited++;
    end
    if (released_slot.size() == 0) begin
      fail($sformatf("tile in slot %0d, sent after %0d beats of a tile in slot %0d, was never released",
                     tile.slot, beats, held));
    end else if (released_slot[0] != tile.slot || released_slot.size() != 1) begin
      fail($sformatf("tile in slot %0d: releases for slots %p", tile.slot, released_slot));
    end
    if (head !== 16'd1) begin
      fail($sformatf("tile in slot %0d: head reads %0d, expected 1", tile.slot, head));
    end
    if (expected.size() != 0) begin
      fail($sformatf("tile in slot %0d: its packet is missing", tile.slot));
      expected.delete();
      expected_row_block.delete();
      result_beat = 0;
    end
  endtask

  // Main sequence
  bit finished = 0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in the slice bench", error_count);
    end
    $finish;
  endtask

  initial begin
    int seed;
    bench_random source;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    source = new(64'(seed) * 64'd2654435761 + 64'd29);
    $display("slice bench: a tile cut short by the next beat 0, in each of the %0d slots, seed %0d", SLOTS, seed);

    for (int k = 0; k < COLUMNS; k++) begin
      activations[16 * k +: 16] = draw_activation(source, DATA_TYPICAL);
    end
    rst_n       = 1'b0;
    in_valid    = 1'b0;
    in_first    = 1'b0;
    in_cut      = 1'b0;
    in_data     = '0;
    job_start   = 1'b0;
    job_abort   = 1'b0;
    job_cblocks = 7'd1;
    res_credit  = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // One row block per tile, in a job of its own
    for (int n = 0; n < CASES; n++) begin
      send_after_short(n % SLOTS, n < SLOTS, n, source);
    end
    $display("slice bench: %0d tiles taken after a short one, %0d packets checked", CASES, packets);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    while (cycle < RUN_LIMIT) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: still going after %0d cycles", RUN_LIMIT));
    finish_run();
  end

endmodule
