// Slice unit testbench

module tb_slice;

  import slice_test_pkg::*;

  parameter int LANES = 128;
  parameter bit QUICK = 1'b0;

  localparam int PASSES = 128 / LANES;
  localparam int TILE_CYCLES = 32 * PASSES;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // Slice ports
  logic         rst_n;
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

  wse_slice #(
    .LANES (LANES)
  ) dut (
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

  // Bookkeeping
  int cycle;
  int failures;
  int checks;
  int tests_passed;
  int tests_failed;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("  FAIL at cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // Tiles of the current job, by sequence number
  localparam int MAX_TILES = 64;

  logic [511:0] tile_beat [MAX_TILES][36];
  logic [15:0]  tile_row_block [MAX_TILES];

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  task automatic make_tile(input int seq, input logic [15:0] row_block);
    tile_row_block[seq] = row_block;
    for (int b = 1; b < 36; b++) begin
      tile_beat[seq][b] = random_word();
    end
`ifdef REAL_DATAPATH
    // Keep scales in a range that gives finite sums
    for (int b = 2; b < 4; b++) begin
      for (int i = 0; i < 64; i++) begin
        tile_beat[seq][b][8*i +: 8] = 8'(118 + $urandom_range(15));
      end
    end
`endif
  endtask

  function automatic logic [511:0] header(input int slot, input int seq);
    logic [511:0] word;
    word         = random_word();
    word[1:0]    = 2'd0;
    word[5:2]    = 4'(slot);
    word[21:6]   = tile_row_block[seq];
    word[37:22]  = 16'(seq);
    return word;
  endfunction

  // Activation blocks of the current job
  logic [2047:0] act_block [MAX_TILES];
  int            cblocks;

  task automatic make_activations(input int count);
    cblocks = count;
    for (int b = 0; b < count; b++) begin
      for (int w = 0; w < 4; w++) begin
        act_block[b][512*w +: 512] = random_word();
      end
`ifdef REAL_DATAPATH
      // Keep exponents finite and within a few octaves of each other
      for (int i = 0; i < 128; i++) begin
        act_block[b][16*i + 7 +: 8] = 8'(120 + $urandom_range(15));
      end
`endif
    end
  endtask

  // Expected packets
  logic [31:0] expected_value [$];
  logic [15:0] expected_block [$];

  task automatic expect_row_block(input int first_seq);
    logic [31:0] sum;
    logic [31:0] scales;
    for (int r = 0; r < 32; r++) begin
      sum = 32'd0;
      for (int t = first_seq; t < first_seq + cblocks; t++) begin
        scales = (r < 16) ? tile_beat[t][2][32*r +: 32] : tile_beat[t][3][32*(r-16) +: 32];
`ifdef REAL_DATAPATH
        sum = wse_model_pkg::accumulate(sum, wse_model_pkg::row_sum(tile_beat[t][4 + r], scales,
                                                                    act_block[t % cblocks]),
                                        t == first_seq);
`else
        sum = sum + row_term(tile_beat[t][4 + r], scales, act_block[t % cblocks]);
`endif
      end
      expected_value.push_back(sum);
      expected_block.push_back(tile_row_block[first_seq]);
    end
  endtask

  // Top model: tile input
  task automatic drive_beat(input bit valid, input bit first, input bit cut, input logic [511:0] data);
    @(posedge clk);
    in_valid <= valid;
    in_first <= first;
    in_cut   <= cut;
    in_data  <= data;
  endtask

  task automatic drive_quiet(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive_beat(1'b0, 1'b0, 1'b0, '0);
    end
  endtask

  int slot_free_at [14];
  bit slot_used [14];

  task automatic send_tile(input int slot, input int seq, input int beats = 36, input bit cut = 1'b0);
    slot_used[slot]    = 1'b1;
    slot_free_at[slot] = 1 << 30;
    drive_beat(1'b1, 1'b1, cut, header(slot, seq));
    for (int b = 1; b < beats; b++) begin
      drive_beat(1'b1, 1'b0, 1'b0, tile_beat[seq][b]);
    end
  endtask

  // Wait for any slot whose credit has come back
  task automatic take_slot(output int slot);
    slot = -1;
    while (slot < 0) begin
      for (int k = 0; k < 14; k++) begin
        if (slot < 0 && (!slot_used[k] || slot_free_at[k] <= cycle)) begin
          slot = k;
        end
      end
      if (slot < 0) begin
        drive_beat(1'b0, 1'b0, 1'b0, '0);
      end
    end
  endtask

  // Top model: activation stream with credits
  bit act_on;
  bit act_restart;
  int act_gap_percent;
  int act_credits;
  int act_wait;
  int act_position;
  bit act_credit_top;

  always @(posedge clk) begin
    act_credit_top <= act_credit;
    act_valid      <= 1'b0;
    if (act_restart) begin
      act_credits  = 8;
      act_wait     = 8;
      act_position = 0;
    end else if (act_wait > 0) begin
      act_wait--;
    end else begin
      if (act_credit_top) begin
        act_credits++;
      end
      if (act_on && act_credits > 0 && int'($urandom_range(99)) >= act_gap_percent) begin
        act_credits--;
        act_valid <= 1'b1;
        act_data  <= act_block[(act_position / 32) % cblocks][64 * (act_position % 32) +: 64];
        act_position++;
      end
    end
    if (act_credits > 8) begin
      fail("activation credits above 8");
    end
  end

  // Top model: result buffer, each credit back after a delay
  int  res_delay_min;
  int  res_delay_max;
  int  res_return_at [$];
  int  packet_beat;
  int  packets_seen;
  logic [15:0] packet_block;

  always @(posedge clk) begin
    res_credit <= 1'b0;
    if (res_return_at.size() > 0 && res_return_at[0] <= cycle) begin
      void'(res_return_at.pop_front());
      res_credit <= 1'b1;
    end
    if (rst_n && res_valid) begin
      res_return_at.push_back(cycle + res_delay_min + int'($urandom_range(res_delay_max - res_delay_min)));
      if (expected_value.size() < 2) begin
        fail("result beat with no result expected");
      end else begin
        checks++;
        if (res_data[31:0] !== expected_value[0] || res_data[63:32] !== expected_value[1]) begin
          fail($sformatf("result beat %0d: %h, expected %h_%h", packet_beat, res_data,
                         expected_value[1], expected_value[0]));
        end
        if (res_row_block !== expected_block[0]) begin
          fail($sformatf("row block %h, expected %h", res_row_block, expected_block[0]));
        end
        if (res_last !== (packet_beat == 15)) begin
          fail($sformatf("res_last %b on beat %0d", res_last, packet_beat));
        end
        void'(expected_value.pop_front());
        void'(expected_value.pop_front());
        void'(expected_block.pop_front());
        void'(expected_block.pop_front());
      end
      packet_beat = (packet_beat + 1) % 16;
      if (packet_beat == 0) begin
        packets_seen++;
      end
    end
  end

  // Releases and errors
  int release_cycle [$];
  int release_slot [$];
  int errors_held;
  int errors_below;
  int errors_dup;
  int errors_block;
  int last_stack;
  int aborts_done;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rel_valid) begin
        release_cycle.push_back(cycle);
        release_slot.push_back(int'(rel_slot));
        slot_free_at[rel_slot] = cycle + 3;
      end
      if (err_slot_held) begin
        errors_held++;
        last_stack = int'(err_stack);
      end
      if (err_seq_below) begin
        errors_below++;
        last_stack = int'(err_stack);
      end
      if (err_seq_dup) begin
        errors_dup++;
        last_stack = int'(err_stack);
      end
      if (err_row_block) begin
        errors_block++;
      end
      if (abort_done) begin
        aborts_done++;
      end
    end
  end

  // Job control
  task automatic reset_slice();
    rst_n       <= 1'b0;
    job_start   <= 1'b0;
    job_abort   <= 1'b0;
    job_cblocks <= 7'd1;
    act_on       = 1'b0;
    act_restart  = 1'b1;
    drive_quiet(20);
    rst_n       <= 1'b1;
    act_restart  = 1'b0;
    expected_value.delete();
    expected_block.delete();
    release_cycle.delete();
    release_slot.delete();
    res_return_at.delete();
    packet_beat   = 0;
    packets_seen  = 0;
    errors_held   = 0;
    errors_below  = 0;
    errors_dup    = 0;
    errors_block  = 0;
    aborts_done   = 0;
    res_delay_min   = 2;
    res_delay_max   = 6;
    act_gap_percent = 0;
    for (int k = 0; k < 14; k++) begin
      slot_used[k]    = 1'b0;
      slot_free_at[k] = 0;
    end
    drive_quiet(10);
    check(!$isunknown({act_credit, res_valid, res_last, rel_valid, rel_slot, abort_done, idle, head,
                       err_slot_held, err_seq_below, err_seq_dup, err_row_block, err_stack, scan_out}),
          "a control output is unknown after reset");
  endtask

  task automatic start_job(input int count);
    make_activations(count);
    @(posedge clk);
    job_start   <= 1'b1;
    job_cblocks <= 7'(count);
    act_restart  = 1'b1;
    act_on       = 1'b1;
    @(posedge clk);
    job_start   <= 1'b0;
    act_restart  = 1'b0;
  endtask

  task automatic abort_job();
    @(posedge clk);
    job_abort  <= 1'b1;
    act_restart = 1'b1;
    act_on      = 1'b0;
    @(posedge clk);
    job_abort  <= 1'b0;
    act_restart = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    drive_quiet(4);
    while (!(idle && expected_value.size() == 0 && res_return_at.size() == 0) && waited < limit) begin
      drive_quiet(1);
      waited++;
    end
    check(waited < limit, "slice did not return to idle");
  endtask

  task automatic wait_head(input int value, input int limit);
    int waited;
    waited = 0;
    while (int'(head) < value && waited < limit) begin
      drive_quiet(1);
      waited++;
    end
    check(waited < limit, $sformatf("head did not reach %0d", value));
  endtask

  task automatic begin_test(input string name);
    $display("test %s (LANES %0d)", name, LANES);
    failures = 0;
    reset_slice();
  endtask

  task automatic end_test(input string name);
    if (failures == 0) begin
      tests_passed++;
      $display("  pass %s", name);
    end else begin
      tests_failed++;
      $display("  FAIL %s with %0d failures", name, failures);
    end
  endtask

  function automatic int release_interval_max(input int from, input int to);
    int worst;
    worst = 0;
    for (int i = from + 1; i <= to; i++) begin
      if (release_cycle[i] - release_cycle[i-1] > worst) begin
        worst = release_cycle[i] - release_cycle[i-1];
      end
    end
    return worst;
  endfunction

  // Tiles in order, one every 36 cycles. Tile 0 finds the slice idle and
  // starts early, so the first intervals settle before the steady state.
  localparam int SETTLE = 4;

  task automatic test_fed(input int count, input int tiles);
    int slot;
    int arrival [$];
    int first_latency;
    int last_latency;
    begin_test($sformatf("fed C=%0d", count));
    start_job(count);
    for (int t = 0; t < tiles; t++) begin
      make_tile(t, 16'(100 + t / count));
    end
    for (int rb = 0; rb < tiles / count; rb++) begin
      expect_row_block(rb * count);
    end
    for (int t = 0; t < tiles; t++) begin
      take_slot(slot);
      send_tile(slot, t);
      arrival.push_back(cycle);
    end
    wait_idle(4000);
    check(release_cycle.size() == tiles, $sformatf("%0d releases, expected %0d", release_cycle.size(), tiles));
    check(packets_seen == tiles / count, $sformatf("%0d packets, expected %0d", packets_seen, tiles / count));
    if (release_cycle.size() == tiles) begin
      first_latency = release_cycle[SETTLE] - arrival[SETTLE];
      last_latency  = release_cycle[tiles - 1] - arrival[tiles - 1];
      $display("  release intervals: %0d at most while settling, %0d at most after tile %0d",
               release_interval_max(1, SETTLE), release_interval_max(SETTLE, tiles - 1), SETTLE);
      $display("  last beat to release: %0d cycles for tile %0d, %0d for tile %0d",
               first_latency, SETTLE, last_latency, tiles - 1);
      if (PASSES == 1) begin
        check(release_interval_max(SETTLE, tiles - 1) <= 36, "a fed slice took longer than 36 cycles for a tile");
        check(last_latency <= first_latency, "a fed slice fell behind its input");
      end else begin
        check(release_interval_max(SETTLE, tiles - 1) <= TILE_CYCLES, "a tile took longer than its passes");
      end
    end
    end_test("fed");
  endtask

  // Tiles 1 to 13 first, then tile 0, at C = 4
  task automatic test_burst();
    int total;
    real mean;
    begin_test("burst");
    start_job(4);
    for (int t = 0; t < 16; t++) begin
      make_tile(t, 16'(200 + t / 4));
    end
    for (int rb = 0; rb < 3; rb++) begin
      expect_row_block(rb * 4);
    end
    for (int t = 1; t <= 13; t++) begin
      send_tile(t - 1, t);
    end
    send_tile(13, 0);
    drive_quiet(1);
    while (release_cycle.size() < 14 && cycle < 100000) begin
      drive_quiet(1);
    end
    // Tiles 12 and 13 of row block 3 never arrive, so stop there
    while (release_cycle.size() < 14) begin
      drive_quiet(1);
    end
    total = release_cycle[13] - release_cycle[0];
    mean  = real'(total) / 13.0;
    $display("  burst cycles per tile %0.2f (releases of tiles 0 to 13)", mean);
    check(total <= 13 * TILE_CYCLES, $sformatf("burst mean %0.2f above %0d", mean, TILE_CYCLES));
    drive_quiet(200);
    check(packets_seen == 3, $sformatf("%0d packets, expected 3", packets_seen));
    check(int'(head) == 14, $sformatf("head %0d, expected 14", head));
    abort_job();
    wait_idle(2000);
    check(aborts_done == 1, "abort_done did not pulse once");
    end_test("burst");
  endtask

  // Header errors, a row block error and the abort that ends the job
  task automatic test_errors();
    begin_test("errors");
    start_job(2);
    for (int t = 0; t < 8; t++) begin
      make_tile(t, 16'(300 + t / 2));
    end
    tile_row_block[1] = 16'd999;
    expect_row_block(0);
    send_tile(0, 0);
    send_tile(1, 1);
    send_tile(2, 5);
    send_tile(3, 6);
    wait_head(2, 400);
    drive_quiet(40);
    check(errors_block == 1, $sformatf("%0d row block errors, expected 1", errors_block));

    // Slot 2 is held by tile 5
    send_tile(2, 7);
    drive_quiet(4);
    check(errors_held == 1 && last_stack == 2, "SLOT_HELD not flagged with stack 2");

    // Tile 5 is already held in slot 2
    send_tile(4, 5);
    drive_quiet(4);
    check(errors_dup == 1 && last_stack == 0, "SEQ_DUP not flagged with stack 0");

    // Tile 1 is below the head
    send_tile(5, 1);
    drive_quiet(4);
    check(errors_below == 1 && last_stack == 1, "SEQ_BELOW not flagged with stack 1");

    // Slot held and sequence below at once: only the first is flagged
    send_tile(3, 0);
    drive_quiet(4);
    check(errors_held == 2 && errors_below == 1, "checks not made in order");

    drive_quiet(100);
    check(packets_seen == 1, "row block 0 not delivered");
    check(release_cycle.size() == 2, $sformatf("%0d releases, expected 2", release_cycle.size()));
    check(!idle, "slice idle with tiles held");
    abort_job();
    wait_idle(2000);
    check(aborts_done == 1, "abort_done did not pulse once");
    check(int'(head) == 0, "head not cleared by the abort");
    end_test("errors");
  endtask

  // Abort while a first tile and while a last tile computes
  task automatic test_abort(input int at_head);
    int slot;
    begin_test($sformatf("abort at head %0d", at_head));
    start_job(2);
    for (int t = 0; t < 6; t++) begin
      make_tile(t, 16'(400 + t / 2));
    end
    expect_row_block(0);
    if (at_head == 4) begin
      expect_row_block(2);
    end
    fork
      begin
        for (int t = 0; t < 6; t++) begin
          send_tile(t, t);
        end
        drive_quiet(1);
      end
    join_none
    while (int'(head) < at_head) begin
      @(posedge clk);
    end
    abort_job();

    // The receive path stops forwarding at the abort
    disable fork;
    drive_quiet(1);
    wait_idle(3000);
    check(aborts_done == 1, "abort_done did not pulse once");
    check(release_cycle.size() == at_head, $sformatf("%0d releases, expected %0d",
                                                       release_cycle.size(), at_head));
    check(int'(head) == 0, "head not cleared by the abort");

    // The slice must run a new job after the abort
    start_job(3);
    for (int t = 0; t < 6; t++) begin
      make_tile(t, 16'(500 + t / 3));
    end
    expect_row_block(0);
    expect_row_block(3);
    release_cycle.delete();
    packets_seen = 0;
    for (int t = 0; t < 6; t++) begin
      take_slot(slot);
      send_tile(slot, t);
    end
    wait_idle(3000);
    check(packets_seen == 2, $sformatf("%0d packets after the restart, expected 2", packets_seen));
    end_test("abort");
  endtask

  // Cut tiles are dropped and free their slot
  task automatic test_cut();
    begin_test("cut");
    start_job(1);
    for (int t = 0; t < 4; t++) begin
      make_tile(t, 16'(600 + t));
    end
    for (int t = 0; t < 4; t++) begin
      expect_row_block(t);
    end
    send_tile(0, 0, 10);
    send_tile(1, 0, 36, 1'b1);
    send_tile(2, 1, 36);
    send_tile(3, 2, 5);
    drive_beat(1'b0, 1'b0, 1'b1, '0);
    send_tile(4, 2);
    send_tile(5, 3, 36);
    wait_idle(3000);
    check(release_cycle.size() == 4, $sformatf("%0d releases, expected 4", release_cycle.size()));
    for (int i = 0; i < release_slot.size(); i++) begin
      check(release_slot[i] != 0 && release_slot[i] != 3, "a cut tile was released");
    end
    check(errors_dup == 0 && errors_held == 0, "a cut tile caused a header error");
    end_test("cut");
  endtask

  // Result credits held back: starts must wait for drain room
  task automatic test_backpressure();
    int slot;
    begin_test("result back-pressure");
    res_delay_min = 60;
    res_delay_max = 90;
    start_job(1);
    for (int t = 0; t < 8; t++) begin
      make_tile(t, 16'(700 + t));
      expect_row_block(t);
    end
    for (int t = 0; t < 8; t++) begin
      take_slot(slot);
      send_tile(slot, t);
    end
    wait_idle(20000);
    check(packets_seen == 8, $sformatf("%0d packets, expected 8", packets_seen));
    end_test("back-pressure");
  endtask

  // Random C, arrival shuffled within groups of eight, gaps in the
  // activation stream and random result credit delays
  task automatic test_random(input int round);
    int count;
    int tiles;
    int slot;
    int order [$];
    int group [$];
    begin_test($sformatf("random %0d", round));
    count           = 1 + int'($urandom_range(5));
    tiles           = count * (1 + int'($urandom_range(24 / count)));
    act_gap_percent = int'($urandom_range(60));
    res_delay_min   = 1 + int'($urandom_range(4));
    res_delay_max   = res_delay_min + int'($urandom_range(40));
    $display("  C %0d, %0d tiles, %0d%% activation gaps, credit delay %0d to %0d",
             count, tiles, act_gap_percent, res_delay_min, res_delay_max);
    start_job(count);
    for (int t = 0; t < tiles; t++) begin
      make_tile(t, 16'($urandom));
    end
    for (int rb = 0; rb < tiles / count; rb++) begin
      expect_row_block(rb * count);
    end
    for (int t = 0; t < tiles; t += 8) begin
      group.delete();
      for (int i = t; i < t + 8 && i < tiles; i++) begin
        group.push_back(i);
      end
      group.shuffle();
      foreach (group[i]) begin
        order.push_back(group[i]);
      end
    end
    foreach (order[i]) begin
      take_slot(slot);
      send_tile(slot, order[i]);
      if ($urandom_range(3) == 0) begin
        drive_quiet(int'($urandom_range(40)));
      end
    end
    wait_idle(40000);
    check(release_cycle.size() == tiles, $sformatf("%0d releases, expected %0d", release_cycle.size(), tiles));
    check(packets_seen == tiles / count, $sformatf("%0d packets, expected %0d", packets_seen, tiles / count));
    end_test("random");
  endtask

  initial begin
    rst_n      = 1'b0;
    in_valid   = 1'b0;
    in_first   = 1'b0;
    in_cut     = 1'b0;
    in_data    = '0;
    res_credit = 1'b0;
    cycle      = 0;
    cblocks    = 1;
    tests_passed = 0;
    tests_failed = 0;

    test_fed(4, 16);
    test_fed(1, 12);
    if (!QUICK) begin
      test_burst();
      test_errors();
      test_abort(3);
      test_abort(4);
      test_cut();
      test_backpressure();
      for (int round = 0; round < 6; round++) begin
        test_random(round);
      end
    end

    $display("slice unit test, LANES %0d: %0d checks in %0d cycles", LANES, checks, cycle);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $error("slice unit test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #4000000;
    $error("timeout");
    $finish;
  end

endmodule
