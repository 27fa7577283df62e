// Runs of the top-level testbench

  // Reset from power-up and read the identity
  task automatic power_on();
    logic [31:0] id;
    both_resets();
    csr_read(ADDR_ID, id);
    if (id[31:16] !== 16'h5753 || id[7:0] !== 8'h01 || !(id[15:8] inside {8'd32, 8'd64, 8'd128})) begin
      fail($sformatf("ID reads %08h", id));
    end else begin
      lanes = id[15:8];
    end
    expect_register(ADDR_STATUS, 32'h007F_1F1F, 32'h0000_1F00, "STATUS after reset");
    expect_register(ADDR_DISCARDS, 32'h0000_FFFF, 32'h0, "DISCARDS after reset");
    for (int s = 0; s < SLICES; s++) begin
      expect_register(ADDR_HEAD0 + 8'(4 * s), 32'hFFFF_FFFF, 32'h0, $sformatf("HEAD%0d after reset", s));
    end
    note($sformatf("block up, %0d lanes per slice", lanes));
  endtask

  function automatic int run_limit(string name);
    case (name)
      "cblocks": return 40000;
      "jobs": return 45000;
      "errors": return 40000;
      "protocol": return 60000;
      default: return 30000;
    endcase
  endfunction

  task automatic run_selected(string name);
    case (name)
      "workload": run_workload();
      "burst": run_burst();
      "ooo": run_ooo();
      "cblocks": run_cblocks();
      "ahead": run_ahead();
      "jobs": begin
        run_jobs();
        if (error_count == 0) begin
          run_abort_load();
        end
      end
      "errors": run_errors();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "csr_reset": run_csr_reset();
      "numerics": run_numerics();
      "protocol": run_protocol();
      "abort_load": run_abort_load();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  // Checks at the end of every run
  task automatic end_checks();
    if (!scoreboard.packets_whole()) begin
      fail("a result packet was left without its tlast");
    end
    if (!stacks_idle()) begin
      fail("stacks still hold tiles at the end of the run");
    end
    note($sformatf("%0d result beats, %0d credits returned, %0d granted", scoreboard.result_beats,
                   scoreboard.normal_credits, scoreboard.init_credits));
    note($sformatf("results checked: %0d NaN, %0d saturated, %0d zero", scoreboard.results_nan,
                   scoreboard.results_saturated, scoreboard.results_zero));
  endtask

  // Sustained workload: four stacks at a beat per cycle, C = 1
  task automatic run_workload();
    wse_job job;
    int tiles_per_stack;
    real figure;
    tiles_per_stack = 64;
    note("workload: four stacks, C = 1, 64 tiles per stack in a slice rotation");
    act_gap_percent = 20;
    load_vector(8, DATA_TYPICAL);
    start_job(1, 1'b0, job);
    result_ready_percent = 90;

    // Queue the rotation, each stack on its own slice in every 36-cycle period
    for (int i = 0; i < tiles_per_stack; i++) begin
      for (int p = 0; p < STACKS; p++) begin
        wse_tile tile;
        tile = make_tile(job, (p + i) % SLICES, i, 1000, DATA_TYPICAL);
        job.add(tile);
        stack_queue[p].push_back(tile);
      end
    end

    wait_job_done(20000, "workload");
    figure = cycles_per_tile();
    $display("FIGURE cycles_per_tile %0.3f", figure);
    check_job_end(job, "workload");
  endtask

  // Burst into one slice: tiles 1 to 13, then tile 0
  task automatic run_burst();
    wse_job job;
    wse_tile tiles [16];
    int order [STACKS][$];
    longint first_release;
    longint last_release;
    int target;
    real figure;
    target = 1;
    note("burst: slice 1 gets tiles 1 to 13 and then tile 0, C = 4");
    load_vector(32, DATA_TYPICAL);
    start_job(4, 1'b0, job);

    for (int n = 0; n < 16; n++) begin
      tiles[n] = make_tile(job, target, n, 40, DATA_TYPICAL);
      job.add(tiles[n]);
    end

    // Fill the 14 slots, with tile 0 last on stack 3 after a pause
    order[0] = '{1, 4, 8, 12, 14};
    order[1] = '{2, 5, 9, 13, 15};
    order[2] = '{3, 6, 10};
    order[3] = '{7, 11, 0};
    tiles[0].delay_before = 200;
    for (int p = 0; p < STACKS; p++) begin
      for (int i = 0; i < order[p].size(); i++) begin
        stack_queue[p].push_back(tiles[order[p][i]]);
      end
    end

    wait_job_done(6000, "burst");
    for (int n = 1; n < 14; n++) begin
      if (tiles[n].sent_cycle >= tiles[0].sent_cycle) begin
        fail($sformatf("bench: tile %0d of the burst arrived after tile 0", n));
      end
    end
    if (scoreboard.slice_release_cycles[target].size() < 14) begin
      fail("burst: fewer than 14 releases");
    end else begin
      first_release = scoreboard.slice_release_cycles[target][0];
      last_release = scoreboard.slice_release_cycles[target][13];
      figure = real'(last_release - first_release) / 13.0;
      $display("FIGURE slice_tile_cycles %0.3f", figure);
    end
    check_job_end(job, "burst");
  endtask

  // Out-of-order arrival and contention for one slice
  task automatic run_ooo();
    wse_job job;
    int counts [SLICES];
    note("ooo: random global order over random stacks with gaps, C = 2");
    act_gap_percent = 30;
    load_vector(16, DATA_TYPICAL);
    start_job(2, 1'b0, job);
    stack_gap_percent = 40;
    stack_gap_max = 60;
    stack_beat_gap_percent = 5;
    result_ready_percent = 70;
    counts = '{12, 12, 12, 12};
    queue_random_job(job, counts, 300, DATA_TYPICAL);
    wait_job_done(8000, "ooo random order");
    check_job_end(job, "ooo random order");

    // Every stack sends to slice 2, then every stack to slice 0
    note("ooo: four stacks contend for slice 2, then for slice 0, C = 1");
    stack_gap_percent = 0;
    stack_beat_gap_percent = 0;
    result_ready_percent = 85;
    start_job(1, 1'b1, job);
    for (int round = 0; round < 2; round++) begin
      int slice;
      slice = (round == 0) ? 2 : 0;
      for (int n = 0; n < 16; n++) begin
        wse_tile tile;
        tile = make_tile(job, slice, n, 500, DATA_TYPICAL);
        job.add(tile);
        stack_queue[n % STACKS].push_back(tile);
      end
    end
    for (int p = 0; p < STACKS; p++) begin
      stack_ready_low[p] = 0;
    end
    wait_job_done(8000, "ooo contention");
    note($sformatf("ooo: rx_ready low while valid for %0d %0d %0d %0d cycles", stack_ready_low[0],
                   stack_ready_low[1], stack_ready_low[2], stack_ready_low[3]));

    // Fixed priority: stack 0 never waits, and each higher stack waits longer
    if (stack_ready_low[0] != 0 || stack_ready_low[1] >= stack_ready_low[2]
        || stack_ready_low[2] >= stack_ready_low[3]) begin
      fail("ooo: contention not served lowest stack first");
    end
    check_job_end(job, "ooo contention");

    // Stacks arrive one after another, highest first, so that every stack
    // waits with its receive FIFO full across the ends of its tiles
    note("ooo: staggered contention for slice 1, stack 3 first");
    start_job(1, 1'b1, job);
    for (int n = 0; n < 16; n++) begin
      wse_tile tile;
      tile = make_tile(job, 1, n, 600, DATA_TYPICAL);
      if (n < STACKS) begin
        tile.delay_before = 6 * (STACKS - 1 - n);
      end
      job.add(tile);
      stack_queue[n % STACKS].push_back(tile);
    end
    wait_job_done(8000, "ooo staggered contention");
    check_job_end(job, "ooo staggered contention");

    // A new vector with C = 3 and gaps on every stack
    note("ooo: random order again with a new vector, C = 3");
    stack_gap_percent = 30;
    stack_gap_max = 30;
    load_vector(24, DATA_TYPICAL);
    start_job(3, 1'b0, job);
    counts = '{9, 6, 12, 3};
    queue_random_job(job, counts, 7000, DATA_TYPICAL);
    wait_job_done(8000, "ooo C = 3");
    check_job_end(job, "ooo C = 3");
  endtask

  // Column block counts of 3 and 48, across the wrap of the count
  task automatic run_cblocks();
    wse_job job;
    int counts [SLICES];
    note("cblocks: C = 3");
    act_gap_percent = 10;
    load_vector(24, DATA_TYPICAL);
    start_job(3, 1'b0, job);
    counts = '{9, 9, 9, 9};
    queue_random_job(job, counts, 20, DATA_TYPICAL);
    wait_job_done(6000, "cblocks C = 3");
    check_job_end(job, "cblocks C = 3");

    note("cblocks: C = 48, two row blocks in slice 0");
    load_vector(384, DATA_TYPICAL);
    start_job(48, 1'b0, job);
    counts = '{96, 50, 49, 48};
    queue_random_job(job, counts, 60000, DATA_TYPICAL);
    wait_job_done(20000, "cblocks C = 48");
    check_job_end(job, "cblocks C = 48");
  endtask

  // A stack far ahead of the others
  task automatic run_ahead();
    wse_job job;
    wse_tile far_tile;
    wse_tile duplicate;
    note("ahead: stack 3 sends the last part of the job first, C = 2");
    load_vector(16, DATA_TYPICAL);
    start_job(2, 1'b0, job);

    // Stack 3 holds tiles 20 to 22 of slice 1 before the others send 0 to 19
    for (int n = 20; n < 23; n++) begin
      wse_tile tile;
      tile = make_tile(job, 1, n, 80, DATA_TYPICAL);
      job.add(tile);
      stack_queue[3].push_back(tile);
    end
    stack_gap_percent = 20;
    stack_gap_max = 20;
    for (int n = 0; n < 20; n++) begin
      wse_tile tile;
      tile = make_tile(job, 1, n, 80, DATA_TYPICAL);
      job.add(tile);
      stack_queue[n % 3].push_back(tile);
      if (n == 1) begin
        tile.delay_before = 150;
      end
    end
    tile_pad_slice(job, 1);
    wait_job_done(8000, "ahead");
    check_job_end(job, "ahead");

    // Far ahead of the head: tiles 65,535 and 35,640 must be held, not dropped
    note("ahead: tiles 65,535 and 35,640 wait in slice 2 while the head is at 0");
    start_job(1, 1'b1, job);
    far_tile = make_tile(job, 2, 65535, 0, DATA_TYPICAL);
    stack_queue[2].push_back(far_tile);
    far_tile = make_tile(job, 2, 35640, 0, DATA_TYPICAL);
    stack_queue[2].push_back(far_tile);
    for (int n = 0; n < 8; n++) begin
      wse_tile tile;
      tile = make_tile(job, 2, n, 90, DATA_TYPICAL);
      job.add(tile);
      stack_queue[n % 2].push_back(tile);
    end
    wait_stacks_idle(4000, "ahead far");
    wait_far(job, 2);
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, 32'h0, "ahead: no error for tiles far ahead");
    expect_register(ADDR_HEAD0 + 8'd8, 32'h0000_FFFF, 32'd8, "ahead: HEAD2");
    expect_register(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0B00, "ahead: slice 2 not idle");

    // A second tile 35,640 proves the first is held
    duplicate = make_tile(job, 2, 35640, 0, DATA_TYPICAL);
    duplicate.expect_drop = 1;
    stack_queue[0].push_back(duplicate);
    wait_stacks_idle(2000, "ahead duplicate");
    wait_cycles(20);
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, 32'h1 << (4 * CAUSE_SEQ_DUP + 0), "ahead: SEQ_DUP of 35,640");
    csr_write(ADDR_ERR_TILE, 32'h1 << (4 * CAUSE_SEQ_DUP + 0));
    expect_start_refused(1, 1'b1, "ahead: start while slice 2 holds tiles");
    abort_job("ahead");
    check_slots_free("ahead");
  endtask

  // Wait for the in-range tiles of a slice while tiles far ahead stay held
  task automatic wait_far(input wse_job job, input int slice);
    int waited;
    waited = 0;
    while (scoreboard.releases[slice] != job.tile_count[slice] || scoreboard.packets[slice] != job.tile_count[slice]) begin
      @(posedge clk);
      waited++;
      if (waited == 4000) begin
        fail("ahead: tiles before the far ones not done");
        return;
      end
    end
  endtask

  // Top up a slice so its last row block is whole
  function automatic void tile_pad_slice(wse_job job, int slice);
    if (job.tile_count[slice] % job.cblocks != 0) begin
      wse_tile tile;
      tile = make_tile(job, slice, job.tile_count[slice], 80, DATA_TYPICAL);
      job.add(tile);
      stack_queue[0].push_back(tile);
    end
  endfunction

  // Fill all 14 slots of every slice before tile 0 arrives, so a slot that
  // an abort or reset left held shows up as an error or a lost result
  task automatic check_slots_free(input string what, input bit reuse = 1);
    wse_job job;
    int order [STACKS][$];
    if (!reuse) begin
      load_vector(8, DATA_TYPICAL);
    end
    start_job(1, reuse, job);
    order[0] = '{1, 4, 8, 12};
    order[1] = '{2, 5, 9, 13};
    order[2] = '{3, 6, 10};
    order[3] = '{7, 11};
    for (int s = 0; s < SLICES; s++) begin
      wse_tile tiles [14];
      for (int n = 0; n < 14; n++) begin
        tiles[n] = make_tile(job, s, n, 900, DATA_TYPICAL);
        job.add(tiles[n]);
      end
      for (int p = 0; p < STACKS; p++) begin
        for (int i = 0; i < order[p].size(); i++) begin
          stack_queue[p].push_back(tiles[order[p][i]]);
        end
      end
      tiles[0].delay_before = (s == 0) ? 400 : 0;
      zero_tiles.push_back(tiles[0]);
    end
    for (int s = 0; s < SLICES; s++) begin
      stack_queue[3].push_back(zero_tiles[s]);
    end
    zero_tiles.delete();
    wait_job_done(6000, {what, ": every slot filled"});
    check_job_end(job, {what, ": every slot filled"});
  endtask

  wse_tile zero_tiles [$];

  // Job starts, buffer swaps, REUSE and the load interlock
  task automatic run_jobs();
    wse_job job;
    int counts [SLICES];
    logic [255:0] vector [$];
    note("jobs: starts refused before any load");
    expect_start_refused(1, 1'b0, "jobs: start with no load");
    expect_start_refused(1, 1'b1, "jobs: reuse with no active buffer");

    // The load interlock holds tready low after tlast
    note("jobs: load A, then offer B while A waits for its start");
    load_vector(16, DATA_TYPICAL);
    expect_register(ADDR_STATUS, 32'h0000_0007, 32'h0000_0002, "jobs: STATUS after load A");
    make_vector(16, DATA_TYPICAL, vector);
    u_act.queue_load(vector, 1'b1);
    wait_cycles(100);
    if (u_act.accepted != 16) begin
      fail($sformatf("jobs: %0d beats accepted while load A waited for its start", u_act.accepted - 16));
    end

    // Withdraw B so that no beat races the swap, and offer it again after
    u_act.cancel();
    wait_cycles(2);
    start_job(2, 1'b0, job);
    u_act.queue_load(vector, 1'b1);
    counts = '{4, 4, 4, 4};
    queue_random_job(job, counts, 10, DATA_TYPICAL);
    wait_load("jobs: load B");
    wait_job_done(4000, "jobs: job on A");
    check_job_end(job, "jobs: job on A");
    expect_register(ADDR_STATUS, 32'h0000_0006, 32'h0000_0006, "jobs: B loaded, A active");

    // Swap to B
    start_job(2, 1'b0, job);
    queue_random_job(job, counts, 20, DATA_TYPICAL);
    wait_job_done(4000, "jobs: job on B");
    check_job_end(job, "jobs: job on B");

    // A start while a load is unfinished is refused, one with REUSE is not
    note("jobs: start during the load of C");
    act_gap_percent = 50;
    make_vector(64, DATA_TYPICAL, vector);
    u_act.queue_load(vector, 1'b1);
    wait_cycles(20);
    if (!act_model.loading()) begin
      fail("bench: load C finished too early for the test");
    end
    expect_start_refused(2, 1'b0, "jobs: swap during an unfinished load");
    start_job(2, 1'b1, job);
    queue_random_job(job, counts, 30, DATA_TYPICAL);
    wait_load("jobs: load C");
    wait_job_done(4000, "jobs: job on B during load C");
    check_job_end(job, "jobs: job on B during load C");

    // Swap to C with a larger C, then reuse it
    act_gap_percent = 0;
    start_job(8, 1'b0, job);
    counts = '{8, 16, 0, 8};
    queue_random_job(job, counts, 40, DATA_TYPICAL);
    wait_job_done(4000, "jobs: job on C");
    check_job_end(job, "jobs: job on C");
    start_job(4, 1'b1, job);
    counts = '{4, 4, 8, 4};
    queue_random_job(job, counts, 50, DATA_TYPICAL);
    wait_job_done(4000, "jobs: reuse C");
    check_job_end(job, "jobs: reuse C");

    // START and ABORT in one write abort without an error
    note("jobs: START with ABORT");
    load_vector(8, DATA_TYPICAL);
    scoreboard.abort_issued();
    act_model.release_pending = 1;
    csr_write(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b0, 1));
    scoreboard.abort_acknowledged();
    act_model.abort();
    act_model.release_pending = 0;
    running_job = -1;
    wait_grants("jobs: START with ABORT");
    wait_cycles(4);
    expect_register(ADDR_STATUS, 32'h0000_0F1F, 32'h0000_0F04, "jobs: STATUS after START with ABORT");
    expect_register(ADDR_ERR_JOB, 32'hFFFF_FFFF, 32'h0, "jobs: ERR_JOB after START with ABORT");

    // The abort discarded the load, the active buffer still holds C
    start_job(8, 1'b1, job);
    counts = '{8, 8, 8, 8};
    queue_random_job(job, counts, 60, DATA_TYPICAL);
    wait_job_done(4000, "jobs: reuse C after the abort");
    check_job_end(job, "jobs: reuse C after the abort");
    check_register_map();
  endtask

  // Identity, unmapped addresses and read-only registers
  task automatic check_register_map();
    logic [31:0] id;
    note("jobs: register map");
    csr_read(ADDR_ID, id);
    expect_register(8'h01, 32'hFFFF_FFFF, id, "ID at address 0x01");
    expect_register(8'h03, 32'hFFFF_FFFF, id, "ID at address 0x03");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads 0");
    expect_register(8'h28, 32'hFFFF_FFFF, 32'h0, "unmapped 0x28");
    expect_register(8'hFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFC");
    csr_write(ADDR_ID, 32'h1234_5678);
    csr_write(8'h28, 32'hFFFF_FFFF);
    csr_write(ADDR_HEAD0, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, id, "ID after a write");
    expect_register(8'h28, 32'hFFFF_FFFF, 32'h0, "unmapped 0x28 after a write");
    expect_register(ADDR_HEAD0, 32'hFFFF_FFFF, 32'd8, "HEAD0 after a write");
  endtask

  // Every protocol error, read back, cleared, and followed by an abort
  task automatic run_errors();
    note("errors: load the vector used by every phase");
    load_vector(16, DATA_TYPICAL);
    act_model.release_pending = 1;
    csr_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, 1));
    act_model.swap();
    act_model.release_pending = 0;
    abort_job("errors: first start");

    error_slot_range();
    error_slot_owner();
    error_framing();
    framing_after_wait();
    error_slot_held();
    error_seq_below();
    error_seq_dup();
    error_every_slot();
    error_row_block();
    error_start_refused();
    error_act_overrun();
    abort_mid_tile();
    abort_last_tile();
    check_slots_free("errors");
  endtask

  // Read an error register, clear it by writing ones and read it again
  task automatic expect_error(input logic [7:0] address, input logic [31:0] bits, input string what);
    wait_cycles(30);
    expect_register(address, 32'hFFFF_FFFF, bits, what);
    csr_write(address, bits);
    expect_register(address, 32'hFFFF_FFFF, 32'h0, {what, ", after clearing"});
  endtask

  function automatic logic [31:0] tile_error(int cause, int stack);
    return 32'h1 << (4 * cause + stack);
  endfunction

  task automatic error_slot_range();
    wse_job job;
    wse_tile tile;
    note("errors: SLOT_RANGE from stacks 1 and 2, cleared one at a time");
    start_job(1, 1'b1, job);
    tile = make_tile(job, 0, 0, 0, DATA_TYPICAL);
    tile.forced_slot = 14;
    tile.ignore_credit = 1;
    tile.expect_drop = 1;
    stack_queue[1].push_back(tile);
    tile = make_tile(job, 3, 0, 0, DATA_TYPICAL);
    tile.forced_slot = 15;
    tile.ignore_credit = 1;
    tile.expect_drop = 1;
    stack_queue[2].push_back(tile);
    wait_stacks_idle(1000, "SLOT_RANGE");
    wait_cycles(30);
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, tile_error(CAUSE_SLOT_RANGE, 1) | tile_error(CAUSE_SLOT_RANGE, 2),
                    "SLOT_RANGE bits");
    csr_write(ADDR_ERR_TILE, tile_error(CAUSE_SLOT_RANGE, 1));
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, tile_error(CAUSE_SLOT_RANGE, 2), "SLOT_RANGE after clearing one");
    csr_write(ADDR_ERR_TILE, tile_error(CAUSE_SLOT_RANGE, 2));
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, 32'h0, "SLOT_RANGE after clearing both");
    expect_register(ADDR_HEAD0, 32'h0000_FFFF, 32'h0, "SLOT_RANGE: HEAD0");
    abort_job("SLOT_RANGE");
  endtask

  task automatic error_slot_owner();
    wse_job job;
    wse_tile tile;
    note("errors: SLOT_OWNER, stack 0 sends to slot 1 of slice 2");
    start_job(1, 1'b1, job);
    tile = make_tile(job, 2, 0, 0, DATA_TYPICAL);
    tile.forced_slot = 1;
    tile.ignore_credit = 1;
    tile.expect_drop = 1;
    stack_queue[0].push_back(tile);
    wait_stacks_idle(1000, "SLOT_OWNER");
    expect_error(ADDR_ERR_TILE, tile_error(CAUSE_SLOT_OWNER, 0), "SLOT_OWNER");
    expect_register(ADDR_HEAD0 + 8'd8, 32'h0000_FFFF, 32'h0, "SLOT_OWNER: HEAD2");
    abort_job("SLOT_OWNER");
  endtask

  // Each cut tile is sent again with its number, once into another slot and
  // once into its own, and neither is held or a duplicate after the cut
  task automatic error_framing();
    wse_job job;
    int slots [4];
    note("errors: FRAMING, stack 2 cuts tiles 0 and 1 of slice 1 and sends each again");
    start_job(2, 1'b1, job);
    slots = '{6, 2, 10, 10};
    for (int i = 0; i < 4; i++) begin
      wse_tile tile;
      tile = make_tile(job, 1, i / 2, 0, DATA_TYPICAL);
      tile.forced_slot = slots[i];
      if (i % 2 == 0) begin
        tile.cut_after = 20 - 7 * i;
        tile.expect_drop = 1;
      end else begin
        job.add(tile);
      end
      tile.ignore_credit = (i == 3);
      stack_queue[2].push_back(tile);
    end
    wait_job_done(2000, "FRAMING");
    expect_error(ADDR_ERR_TILE, tile_error(CAUSE_FRAMING, 2), "FRAMING");
    expect_register(ADDR_HEAD0 + 8'd4, 32'h0000_FFFF, 32'd2, "FRAMING: HEAD1");
    abort_job("FRAMING");
  endtask

  // A stack kept waiting by another stack's tile cuts its own tile after 1, 2,
  // 3 and 2 beats. The new beat 0 then waits behind the cut tile in each of
  // the four places of the receive FIFO, whichever place the stack starts at.
  task automatic framing_after_wait();
    wse_job job;
    int next [SLICES];
    int lengths [4];
    note("errors: FRAMING on every stack while it waits for its slice");
    start_job(1, 1'b1, job);
    for (int s = 0; s < SLICES; s++) begin
      next[s] = 0;
    end
    lengths = '{1, 2, 3, 2};
    for (int victim = 0; victim < STACKS; victim++) begin
      for (int round = 0; round < 4; round++) begin
        wse_tile blocker;
        wse_tile cut;
        wse_tile again;
        int slice;
        int length;
        length = lengths[round];
        slice = (victim + round) % SLICES;
        blocker = make_tile(job, slice, next[slice], 0, DATA_TYPICAL);
        job.add(blocker);
        stack_queue[(victim + 1) % STACKS].push_back(blocker);
        cut = make_tile(job, slice, next[slice] + 1, 0, DATA_TYPICAL);
        cut.cut_after = length;
        cut.expect_drop = 1;
        cut.delay_before = 8;
        stack_queue[victim].push_back(cut);
        again = make_tile(job, slice, next[slice] + 1, 0, DATA_TYPICAL);
        job.add(again);
        stack_queue[victim].push_back(again);
        next[slice] += 2;
        wait_job_done(2000, $sformatf("FRAMING on stack %0d after %0d beats", victim, length));
      end
    end
    expect_error(ADDR_ERR_TILE, 32'h0000_0F00, "FRAMING after a wait");
    abort_job("FRAMING after a wait");
  endtask

  task automatic error_slot_held();
    wse_job job;
    wse_tile held;
    wse_tile second;
    note("errors: SLOT_HELD, stack 3 sends into its own held slot of slice 3");
    start_job(1, 1'b1, job);
    held = make_tile(job, 3, 5, 0, DATA_TYPICAL);
    held.forced_slot = 7;
    job.add(held);
    stack_queue[3].push_back(held);
    second = make_tile(job, 3, 5, 0, DATA_TYPICAL);
    second.forced_slot = 7;
    second.ignore_credit = 1;
    second.expect_drop = 1;
    stack_queue[3].push_back(second);
    wait_stacks_idle(1000, "SLOT_HELD");
    // Only the first matching check is flagged, so SEQ_DUP stays clear
    expect_error(ADDR_ERR_TILE, tile_error(CAUSE_SLOT_HELD, 3), "SLOT_HELD");
    abort_job("SLOT_HELD");
  endtask

  task automatic error_seq_below();
    wse_job job;
    wse_tile again;
    note("errors: SEQ_BELOW, slice 0 gets tile 2 again after tiles 0 to 3");
    start_job(1, 1'b1, job);
    for (int n = 0; n < 4; n++) begin
      wse_tile tile;
      tile = make_tile(job, 0, n, 0, DATA_TYPICAL);
      job.add(tile);
      stack_queue[n % 2].push_back(tile);
    end
    wait_job_done(2000, "SEQ_BELOW first tiles");
    again = make_tile(job, 0, 2, 0, DATA_TYPICAL);
    again.expect_drop = 1;
    stack_queue[1].push_back(again);
    for (int n = 4; n < 6; n++) begin
      wse_tile tile;
      tile = make_tile(job, 0, n, 0, DATA_TYPICAL);
      job.add(tile);
      stack_queue[0].push_back(tile);
    end
    wait_job_done(2000, "SEQ_BELOW later tiles");
    expect_error(ADDR_ERR_TILE, tile_error(CAUSE_SEQ_BELOW, 1), "SEQ_BELOW");
    expect_register(ADDR_HEAD0, 32'h0000_FFFF, 32'd6, "SEQ_BELOW: HEAD0");
    abort_job("SEQ_BELOW");
  endtask

  task automatic error_seq_dup();
    wse_job job;
    wse_tile tile;
    wse_tile duplicate;
    note("errors: SEQ_DUP, slice 1 gets tile 3 from stacks 0 and 2");
    start_job(2, 1'b1, job);
    tile = make_tile(job, 1, 3, 0, DATA_TYPICAL);
    job.add(tile);
    stack_queue[0].push_back(tile);
    duplicate = make_tile(job, 1, 3, 0, DATA_TYPICAL);
    duplicate.expect_drop = 1;
    duplicate.delay_before = 60;
    stack_queue[2].push_back(duplicate);
    for (int n = 0; n < 3; n++) begin
      wse_tile earlier;
      earlier = make_tile(job, 1, n, 0, DATA_TYPICAL);
      job.add(earlier);
      earlier.delay_before = (n == 0) ? 120 : 0;
      stack_queue[1].push_back(earlier);
    end
    wait_job_done(3000, "SEQ_DUP");
    expect_error(ADDR_ERR_TILE, tile_error(CAUSE_SEQ_DUP, 2), "SEQ_DUP");
    abort_job("SEQ_DUP");
  endtask

  // Every slot of every slice but slot s of slice s holds a tile waiting for
  // tile 0. Each held slot is then named by two beats of its own stack, cut
  // by the stack's next tile, and each held number is sent again whole into
  // the free slot. Slot s is checked the same way once tiles 0 to 13 are
  // done. A tile taken in error frees or overwrites a held slot, or takes
  // the free one, so a check that misses shows as a lost tile or a wrong
  // result as well as in ERR_TILE.
  task automatic error_every_slot();
    wse_job job;
    logic [31:0] errors;
    note("errors: SLOT_HELD and SEQ_DUP against every slot of every slice");
    start_job(1, 1'b1, job);

    // Tiles 1 to 13 into every slot but slot s of slice s
    for (int s = 0; s < SLICES; s++) begin
      int number;
      number = 1;
      for (int k = 0; k < SLOTS; k++) begin
        if (k != s) begin
          wse_tile tile;
          tile = make_tile(job, s, number, 0, DATA_TYPICAL);
          tile.forced_slot = k;
          job.add(tile);
          stack_queue[k % STACKS].push_back(tile);
          number++;
        end
      end
    end
    wait_stacks_idle(2000, "every slot: tiles 1 to 13");
    wait_cycles(10);

    // Two beats into each held slot
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (k != s) begin
          stack_queue[k % STACKS].push_back(slot_intruder(job, s, 20 + k, k, 2));
        end
      end
    end

    // Each held number again into the free slot, then tile 0 there
    for (int s = 0; s < SLICES; s++) begin
      wse_tile tile;
      for (int number = 1; number < SLOTS; number++) begin
        stack_queue[s].push_back(slot_intruder(job, s, number, s, BEATS_PER_TILE));
      end
      tile = make_tile(job, s, 0, 0, DATA_TYPICAL);
      tile.forced_slot = s;
      job.add(tile);
      stack_queue[s].push_back(tile);
    end

    // Tile 15 waits in slot s, which is named by two beats, and 15 is sent
    // again into slot s + 4 before tile 14 goes there
    for (int s = 0; s < SLICES; s++) begin
      wait_releases(s, SLOTS, 2000, "every slot: tiles 0 to 13");
    end
    for (int s = 0; s < SLICES; s++) begin
      wse_tile tile;
      tile = make_tile(job, s, 15, 0, DATA_TYPICAL);
      tile.forced_slot = s;
      job.add(tile);
      stack_queue[s].push_back(tile);
      stack_queue[s].push_back(slot_intruder(job, s, 40, s, 2));
      stack_queue[s].push_back(slot_intruder(job, s, 15, s + STACKS, BEATS_PER_TILE));
      tile = make_tile(job, s, 14, 0, DATA_TYPICAL);
      tile.forced_slot = s + STACKS;
      job.add(tile);
      stack_queue[s].push_back(tile);
    end
    wait_job_done(4000, "every slot");

    // FRAMING from the cut intruders, SLOT_HELD and SEQ_DUP on every stack
    errors = '0;
    for (int p = 0; p < STACKS; p++) begin
      errors |= tile_error(CAUSE_FRAMING, p) | tile_error(CAUSE_SLOT_HELD, p) | tile_error(CAUSE_SEQ_DUP, p);
    end
    expect_error(ADDR_ERR_TILE, errors, "every slot");
    check_job_end(job, "every slot");
  endtask

  // A tile that must be dropped, sent on its slot's own stack without a credit
  function automatic wse_tile slot_intruder(input wse_job job, input int slice, input int sequence_number,
                                            input int slot, input int beats);
    wse_tile tile;
    tile = make_tile(job, slice, sequence_number, 0, DATA_TYPICAL);
    tile.forced_slot = slot;
    tile.ignore_credit = 1;
    tile.expect_drop = 1;
    tile.cut_after = beats;
    return tile;
  endfunction

  task automatic error_row_block();
    wse_job job;
    wse_tile tile;
    note("errors: ROW_BLOCK, slice 2's row block 7 has a tile naming 9");
    start_job(2, 1'b1, job);
    for (int n = 0; n < 4; n++) begin
      tile = make_tile(job, 2, n, 7, DATA_TYPICAL);
      if (n == 1) begin
        tile.row_block = 9;
      end
      job.add(tile);
      stack_queue[n % 4].push_back(tile);
    end
    wait_job_done(3000, "ROW_BLOCK");
    expect_error(ADDR_ERR_JOB, 32'h1 << 2, "ROW_BLOCK");
    abort_job("ROW_BLOCK");
  endtask

  task automatic error_start_refused();
    wse_job job;
    wse_tile tile;
    note("errors: START_REFUSED for C of 0 and 65, while busy and during an abort");
    expect_start_refused(0, 1'b1, "START_REFUSED with C = 0");
    expect_start_refused(65, 1'b1, "START_REFUSED with C = 65");
    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0, "START_REFUSED: no job runs");

    // A tile waiting in a slice makes the block busy
    start_job(1, 1'b1, job);
    tile = make_tile(job, 0, 3, 0, DATA_TYPICAL);
    job.add(tile);
    stack_queue[1].push_back(tile);
    wait_stacks_idle(1000, "START_REFUSED");
    expect_start_refused(1, 1'b1, "START_REFUSED while slice 0 holds a tile");
    expect_register(ADDR_HEAD0, 32'h0000_FFFF, 32'h0, "START_REFUSED: HEAD0 unchanged");
    abort_job("START_REFUSED");
  endtask

  task automatic error_act_overrun();
    logic [255:0] vector [$];
    wse_job job;
    note("errors: ACT_OVERRUN with a load of 520 beats");
    make_vector(520, DATA_TYPICAL, vector);
    u_act.queue_load(vector, 1'b1);
    wait_load("ACT_OVERRUN");
    if (act_model.overrun_beats != 8) begin
      fail($sformatf("ACT_OVERRUN: %0d beats past 512 accepted, expected 8", act_model.overrun_beats));
    end
    expect_error(ADDR_ERR_JOB, 32'h1 << JOB_ACT_OVERRUN, "ACT_OVERRUN");
    expect_register(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "ACT_OVERRUN: tlast ended the load");
    start_job(1, 1'b1, job);
    abort_job("ACT_OVERRUN");
    expect_register(ADDR_STATUS, 32'h0000_0006, 32'h0000_0004, "ACT_OVERRUN: the abort discarded the load");
  endtask

  // Abort while every stack is in the middle of a tile, then old tiles arrive
  task automatic abort_mid_tile();
    wse_job job;
    int counts [SLICES];
    logic [31:0] discarded;
    note("errors: abort while tiles are in flight on every stack");
    start_job(1, 1'b1, job);
    counts = '{8, 8, 8, 8};
    queue_random_job(job, counts, 0, DATA_TYPICAL);
    wait_cycles(36 + stimulus_random.below(36));
    abort_job("abort mid-tile");
    wait_stacks_idle(1000, "abort mid-tile");
    send_stale_tiles(3, "abort mid-tile");
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, 32'h0, "abort mid-tile: ERR_TILE");
    csr_read(ADDR_DISCARDS, discarded);
    expect_start_refused(0, 1'b1, "abort mid-tile: start with C = 0");
    expect_register(ADDR_DISCARDS, 32'h0000_FFFF, discarded, "DISCARDS after a refused start");
    check_slots_free("abort mid-tile");
    expect_register(ADDR_DISCARDS, 32'h0000_FFFF, 32'h0, "DISCARDS after a job start");
  endtask

  // Abort while the last tile of a row block is being read
  task automatic abort_last_tile();
    wse_job job;
    wse_tile first;
    wse_tile last;
    int waited;
    note("errors: abort during the last tile of a row block");
    start_job(2, 1'b1, job);
    first = make_tile(job, 3, 0, 33, DATA_TYPICAL);
    last = make_tile(job, 3, 1, 33, DATA_TYPICAL);
    job.add(first);
    job.add(last);
    stack_queue[3].push_back(first);
    stack_queue[2].push_back(last);

    // Tile 1 is in the ROB when tile 0 ends, so it starts as tile 0 is released
    waited = 0;
    while (scoreboard.releases[3] == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    abort_job("abort during a last tile");
    waited = 0;
    while (scoreboard.packets[3] == 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (scoreboard.packets[3] != 1 || !scoreboard.packets_whole()) begin
      fail("abort during a last tile: its packet did not come out whole");
    end
  endtask

  // Activation loads cut by an abort. The rest of a cut load is taken and
  // dropped up to its tlast, and the vector after it is the load. Each case
  // starts from the load state that the one before left, so the run stops
  // at the first case that fails.
  task automatic run_abort_load();
    wse_job job;
    int counts [SLICES];
    note("abort_load: job on a first vector, C = 1");
    act_gap_percent = 0;
    load_vector(16, DATA_TYPICAL);
    start_job(1, 1'b0, job);
    counts = '{2, 2, 2, 2};
    queue_random_job(job, counts, 100, DATA_TYPICAL);
    wait_job_done(3000, "abort_load: first job");
    check_job_end(job, "abort_load: first job");

    cut_during_job();
    if (error_count == 0) begin
      cut_between_jobs();
    end
    if (error_count == 0) begin
      cut_past_overrun();
    end
    if (error_count == 0) begin
      cut_after_overrun();
    end
    if (error_count == 0) begin
      cut_then_reset();
    end
    if (error_count == 0) begin
      load_meets_abort();
    end
    note($sformatf("abort_load: %0d beats of cut loads dropped", act_model.dropped_beats));
  endtask

  logic [255:0] cut_vector [$];

  // Offer beats first to first + count - 1 of a vector
  task automatic offer_beats(input logic [255:0] vector [$], input int first, input int count, input bit with_last);
    logic [255:0] part [$];
    for (int i = first; i < first + count; i++) begin
      part.push_back(vector[i]);
    end
    u_act.queue_load(part, with_last);
  endtask

  task automatic wait_accepted(input int count, input string what);
    int waited;
    waited = 0;
    while (u_act.accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited == 4000) begin
        fail($sformatf("%s: %0d of %0d beats accepted after 4000 cycles", what, u_act.accepted, count));
        return;
      end
    end
  endtask

  // Read LOADED low before the cut load's tlast, then send it
  task automatic end_cut_load(input string what);
    expect_register(ADDR_STATUS, 32'h0000_000A, 32'h0, {what, ": STATUS before the cut load's tlast"});
    offer_beats(cut_vector, cut_vector.size() - 1, 1, 1'b1);
    wait_load({what, ": cut load's tlast"});
    check_cut_dropped(what);
  endtask

  task automatic check_cut_dropped(input string what);
    if (act_model.dropping) begin
      fail($sformatf("bench: %s: the cut load's tlast was not seen", what));
    end
    expect_register(ADDR_STATUS, 32'h0000_0002, 32'h0, {what, ": LOADED after the cut load's tlast"});
    expect_register(ADDR_ERR_JOB, 32'hFFFF_FFFF, 32'h0, {what, ": ERR_JOB after the dropped beats"});
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, 32'h0, {what, ": ERR_TILE after the dropped beats"});
  endtask

  // Load a new vector, which LOADED reports only after its tlast
  task automatic load_after_cut(input int beats, input string what);
    logic [255:0] vector [$];
    make_vector(beats, DATA_TYPICAL, vector);
    offer_beats(vector, 0, beats - 1, 1'b0);
    wait_load({what, ": new vector"});
    expect_register(ADDR_STATUS, 32'h0000_0002, 32'h0, {what, ": LOADED before the new vector's tlast"});
    offer_beats(vector, beats - 1, 1, 1'b1);
    wait_load({what, ": new vector's tlast"});
    expect_register(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, {what, ": LOADED after the new vector's tlast"});
  endtask

  // Swap the new vector in and run one row block on each slice
  task automatic job_on_new_vector(input int cblocks, input string what);
    wse_job job;
    int counts [SLICES];
    start_job(cblocks, 1'b0, job);
    counts = '{cblocks, cblocks, cblocks, cblocks};
    queue_random_job(job, counts, 500, DATA_TYPICAL);
    wait_job_done(3000, {what, ": job on the new vector"});
    check_job_end(job, {what, ": job on the new vector"});
  endtask

  // Mid-load, as a job with REUSE runs, with the vector unit streaming on
  // across the write
  task automatic cut_during_job();
    wse_job job;
    int counts [SLICES];
    int base;
    string what;
    what = "abort_load: mid-load during a job";
    note("abort_load: abort after beat 85 of 147 during a job with REUSE, streaming on");
    start_job(1, 1'b1, job);
    counts = '{8, 8, 8, 8};
    queue_random_job(job, counts, 200, DATA_TYPICAL);
    make_vector(147, DATA_TYPICAL, cut_vector);
    base = u_act.accepted;
    offer_beats(cut_vector, 0, 146, 1'b0);
    wait_accepted(base + 86, what);
    abort_job(what, 1'b1);
    wait_load(what);
    wait_stacks_idle(1000, what);
    end_cut_load(what);
    load_after_cut(16, what);
    job_on_new_vector(1, what);
  endtask

  // Early in a load between jobs, with the vector unit paused across the
  // write. A job with REUSE starts before the rest of the load comes, and is
  // aborted in turn while the vector unit pauses again. More than 512 beats
  // follow that second abort, and the new vector is loaded during the next
  // job with REUSE.
  task automatic cut_between_jobs();
    wse_job job;
    int counts [SLICES];
    string what;
    what = "abort_load: early load paused across the write";
    note("abort_load: abort after beat 2 of 600 between jobs, paused, then a start with REUSE");
    make_vector(600, DATA_TYPICAL, cut_vector);
    offer_beats(cut_vector, 0, 3, 1'b0);
    wait_load(what);
    abort_job(what, 1'b1);
    start_job(1, 1'b1, job);
    counts = '{8, 8, 8, 8};
    queue_random_job(job, counts, 300, DATA_TYPICAL);
    offer_beats(cut_vector, 3, 20, 1'b0);
    wait_load(what);

    note("abort_load: a second abort after beat 22, paused, then 577 beats to the tlast");
    abort_job({what, ", second abort"}, 1'b1);
    wait_stacks_idle(1000, what);
    start_job(1, 1'b1, job);
    queue_random_job(job, counts, 400, DATA_TYPICAL);
    offer_beats(cut_vector, 23, 576, 1'b0);
    wait_load(what);
    end_cut_load(what);
    load_after_cut(24, what);
    wait_job_done(3000, {what, ": job with REUSE"});
    check_job_end(job, {what, ": job with REUSE"});
    job_on_new_vector(3, what);
  endtask

  // The abort lands before the 512th beat and the dropped beats run past
  // it, streaming on to the tlast
  task automatic cut_past_overrun();
    int base;
    string what;
    what = "abort_load: dropped beats past the 512th";
    note("abort_load: abort after beat 479 of 560, streaming on to the tlast");
    make_vector(560, DATA_TYPICAL, cut_vector);
    base = u_act.accepted;
    offer_beats(cut_vector, 0, 560, 1'b1);
    wait_accepted(base + 480, what);
    abort_job(what, 1'b1);
    wait_load(what);
    check_cut_dropped(what);
    load_after_cut(8, what);
    job_on_new_vector(1, what);
  endtask

  // A load past its 512th beat has set ACT_OVERRUN when the abort comes,
  // and the bit is cleared before the rest of the load
  task automatic cut_after_overrun();
    string what;
    what = "abort_load: load past its 512th beat paused across the write";
    note("abort_load: abort after beat 519 of 560, paused, ACT_OVERRUN cleared before the rest");
    make_vector(560, DATA_TYPICAL, cut_vector);
    offer_beats(cut_vector, 0, 520, 1'b0);
    wait_load(what);
    expect_register(ADDR_ERR_JOB, 32'hFFFF_FFFF, 32'h1 << JOB_ACT_OVERRUN, {what, ": ACT_OVERRUN of the 513th to 520th beats"});
    abort_job(what, 1'b1);
    csr_write(ADDR_ERR_JOB, 32'h1 << JOB_ACT_OVERRUN);
    offer_beats(cut_vector, 520, 39, 1'b0);
    wait_load(what);
    end_cut_load(what);
    load_after_cut(16, what);
    job_on_new_vector(2, what);
  endtask

  // A core reset in the middle of a drop ends it
  task automatic cut_then_reset();
    string what;
    what = "abort_load: core reset during a drop";
    note("abort_load: abort after beat 39 of 64, paused, then a core reset ten beats later");
    make_vector(64, DATA_TYPICAL, cut_vector);
    offer_beats(cut_vector, 0, 40, 1'b0);
    wait_load(what);
    abort_job(what, 1'b1);
    offer_beats(cut_vector, 40, 10, 1'b0);
    wait_load(what);
    core_reset(16);
    wait_grants(what);
    load_after_cut(8, what);
    job_on_new_vector(1, what);
  endtask

  // Vectors begun as the abort lands, a number of clk cycles after csr_req
  // rises. One whose first beat is taken before the abort lands, or in its
  // cycle, is dropped whole, one begun after it is kept, and LOADED after its
  // tlast tells which. The first 16-beat vector kept is checked by a job.
  // After each 2-beat vector dropped, whose tlast can meet the abort, the
  // next vector must be kept.
  task automatic load_meets_abort();
    string outcome;
    bit checked;
    note($sformatf("abort_load: 16-beat vectors begun 0 to 8 and %0d cycles after csr_req of the ABORT write",
                   WRITE_REACH));
    outcome = "";
    checked = 0;
    for (int i = 0; i < 10; i++) begin
      int offset;
      bit kept;
      string what;
      offset = (i < 9) ? i : WRITE_REACH;
      what = $sformatf("abort_load: 16-beat vector begun %0d cycles after csr_req", offset);
      vector_meets_abort(16, offset, what, kept);
      outcome = {outcome, kept ? " kept" : " dropped"};
      if (offset == 0 && kept) begin
        fail($sformatf("%s: kept, though its first beat was taken before the abort could land", what));
      end
      if (offset == WRITE_REACH && !kept) begin
        fail($sformatf("%s: dropped, though the abort had reached the block before its first beat", what));
      end
      if (kept && !checked) begin
        checked = 1;
        job_on_new_vector(2, what);
      end else if (kept) begin
        abort_job({what, ", discarded"});
      end
    end
    note($sformatf("abort_load: the 16-beat vectors were%s", outcome));

    note("abort_load: 2-beat vectors begun 0 to 6 cycles after csr_req of the ABORT write");
    outcome = "";
    for (int offset = 0; offset < 7; offset++) begin
      bit kept;
      string what;
      what = $sformatf("abort_load: 2-beat vector begun %0d cycles after csr_req", offset);
      vector_meets_abort(2, offset, what, kept);
      outcome = {outcome, kept ? " kept" : " dropped"};
      if (!kept) begin
        load_after_cut(8, what);
      end
      abort_job({what, ", discarded"});
    end
    note($sformatf("abort_load: the 2-beat vectors were%s", outcome));
    expect_register(ADDR_ERR_JOB, 32'hFFFF_FFFF, 32'h0, "abort_load: ERR_JOB after the vectors begun near the abort");
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, 32'h0, "abort_load: ERR_TILE after the vectors begun near the abort");
  endtask

  // Write ABORT and begin a vector a number of cycles after csr_req rises
  task automatic vector_meets_abort(input int beats, input int offset, input string what, output bit kept);
    logic [255:0] vector [$];
    logic [31:0] status;
    make_vector(beats, DATA_TYPICAL, vector);

    // Hold the interlock check until LOADED tells whether the vector was kept
    act_model.release_pending = 1;
    fork
      abort_job(what, 1'b1);
      begin
        while (csr_req !== 1'b1) begin
          @(posedge clk);
        end
        repeat (offset) @(posedge clk);
        @(negedge clk);
        u_act.queue_load(vector, 1'b1);
      end
    join
    wait_load(what);
    csr_read(ADDR_STATUS, status);
    kept = status[1];
    if (!kept) begin
      act_model.discard();
    end
    act_model.release_pending = 0;
  endtask

  // Results held back for 1,000 cycles at C = 1
  task automatic run_backpressure();
    wse_job job;
    int previous;
    note("backpressure: C = 1, m_axis_res_tready low for 1,000 cycles in mid-job");
    load_vector(8, DATA_TYPICAL);
    start_job(1, 1'b0, job);
    for (int i = 0; i < 32; i++) begin
      for (int p = 0; p < STACKS; p++) begin
        wse_tile tile;
        tile = make_tile(job, (p + i) % SLICES, i, 3000, DATA_TYPICAL);
        job.add(tile);
        stack_queue[p].push_back(tile);
      end
    end
    wait_cycles(300);
    result_hold_low = 1;
    previous = scoreboard.normal_credits;
    wait_cycles(1000);
    note($sformatf("backpressure: %0d releases while results were held", scoreboard.normal_credits - previous));

    // Each slice can finish one tile in flight, two row blocks into its drain
    // and one more into the top's 8-beat buffer and assembly register
    if (scoreboard.normal_credits - previous > 4 * SLICES) begin
      fail("backpressure: slices went on consuming tiles with no room for results");
    end
    result_hold_low = 0;
    wait_job_done(6000, "backpressure");
    check_job_end(job, "backpressure");

    // Random ready with gaps on every stack
    note("backpressure: ready at 30% with stack gaps, C = 2");
    result_ready_percent = 30;
    stack_gap_percent = 30;
    stack_gap_max = 20;
    stack_beat_gap_percent = 10;
    load_vector(16, DATA_TYPICAL);
    start_job(2, 1'b0, job);
    begin
      int counts [SLICES];
      counts = '{10, 10, 10, 10};
      queue_random_job(job, counts, 4000, DATA_TYPICAL);
    end
    wait_job_done(8000, "backpressure random");
    check_job_end(job, "backpressure random");
  endtask

  // Each reset alone in mid-traffic, and both together
  task automatic run_resets();
    wse_job job;
    int counts [SLICES];
    note("resets: core reset at random beats of tiles in flight");
    for (int round = 0; round < 3; round++) begin
      int beat;
      load_vector(16, DATA_TYPICAL);
      start_job(2, 1'b0, job);
      counts = '{6, 6, 6, 6};
      queue_random_job(job, counts, 100 * round, DATA_TYPICAL);
      beat = (round == 0) ? 0 : (round == 1) ? 35 : stimulus_random.range(1, 34);
      wait_cycles(72 + beat);
      note($sformatf("resets: core reset near beat %0d of a tile", beat));
      flush_queues();
      core_reset_with_access((round == 0) ? 16 : stimulus_random.range(16, 40));
      wait_grants("core reset");
      wait_stacks_idle(500, "core reset");
      expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, 32'h0, "resets: ERR_TILE after a core reset");
      expect_register(ADDR_STATUS, 32'h0000_1F1F, 32'h0000_1F00, "resets: STATUS after a core reset");
      send_stale_tiles(2, "resets: stale tiles");
      check_slots_free("resets: after the core reset", 1'b0);
    end

    // An abort in the first cycle after a reset stops its grants, and a
    // full round of grants follows
    note("resets: abort during the grants after a core reset");
    core_reset(16);
    scoreboard.abort_issued();
    begin
      logic [31:0] ignored;
      bit done;
      u_csr.access(1'b1, ADDR_CTRL, ctrl_word(1'b0, 1'b1, 1'b0, 0), ignored, done, 1'b1);
      if (!done) begin
        fail("resets: abort right after a reset did not complete");
      end
    end
    scoreboard.abort_acknowledged();
    wait_grants("abort during the grants");
    wait_cycles(4);
    expect_register(ADDR_STATUS, 32'h0000_1F1F, 32'h0000_1F00, "resets: STATUS after an abort during the grants");
    check_slots_free("resets: after an abort during the grants", 1'b0);

    // Register reset alone while the core runs a job
    note("resets: register reset alone during a job");
    load_vector(16, DATA_TYPICAL);
    start_job(2, 1'b0, job);
    counts = '{10, 10, 10, 10};
    queue_random_job(job, counts, 800, DATA_TYPICAL);
    wait_cycles(100);
    fork
      begin
        logic [31:0] data;
        bit done;
        u_csr.access(1'b0, ADDR_STATUS, 32'h0, data, done);
      end
      begin
        repeat (2) @(posedge reg_clk);
        reg_reset(stimulus_random.range(4, 8));
      end
    join
    begin
      logic [31:0] data;
      bit done;
      u_csr.access(1'b0, ADDR_ID, 32'h0, data, done, 1'b1);
      if (!done || data[31:16] !== 16'h5753) begin
        fail($sformatf("resets: ID read right after the register reset gave %08h", data));
      end
    end
    wait_job_done(6000, "resets: job across the register reset");
    check_job_end(job, "resets: job across the register reset");

    // Both at their minimum lengths, in mid-job
    note("resets: both resets at their minimum lengths during a job");
    start_job(2, 1'b1, job);
    queue_random_job(job, counts, 900, DATA_TYPICAL);
    wait_cycles(150);
    flush_queues();
    both_resets();
    wait_stacks_idle(500, "both resets");
    expect_register(ADDR_STATUS, 32'h0000_1F1F, 32'h0000_1F00, "resets: STATUS after both resets");
    check_slots_free("resets: after both resets", 1'b0);
  endtask

  // Core reset, and a register read in the first reg_clk cycle after it
  task automatic core_reset_with_access(input int cycles);
    logic [31:0] data;
    bit done;
    core_reset(cycles);
    u_csr.access(1'b0, ADDR_ID, 32'h0, data, done, 1'b1);
    if (!done || data[31:16] !== 16'h5753) begin
      fail($sformatf("ID read right after the core reset gave %08h", data));
    end
  endtask

  // Core reset in each reg_clk cycle of a register access
  task automatic run_csr_reset();
    note("csr_reset: core reset in each reg_clk cycle of a start write");
    for (int offset = 0; offset < 10; offset++) begin
      reset_during_start(offset);
    end
    note("csr_reset: core reset in each reg_clk cycle of an ID read");
    for (int offset = 0; offset < 8; offset++) begin
      reset_during_read(offset);
    end
  endtask

  // A start write that completes before the reset is cleared by it, one that
  // does not is carried out after it and is refused for want of a load
  task automatic reset_during_start(input int offset);
    logic [31:0] data;
    logic [31:0] errors;
    bit done;
    realtime reset_time;
    realtime release_time;
    realtime request_time;
    realtime ack_time;
    load_vector(8, DATA_TYPICAL);
    act_model.release_pending = 1;
    fork
      u_csr.access(1'b1, ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, 1), data, done);
      begin
        @(posedge reg_clk);
        repeat (offset) @(posedge reg_clk);
        core_reset(16 + stimulus_random.below(8));
      end
    join
    act_model.release_pending = 0;
    reset_time = core_reset_asserted;
    release_time = core_reset_released;
    request_time = u_csr.request_time;
    ack_time = u_csr.ack_time;
    if (!done) begin
      fail($sformatf("csr_reset: start write with a reset after %0d cycles never completed", offset));
    end
    wait_grants("csr_reset");
    csr_read(ADDR_ERR_JOB, errors);
    if (ack_time < reset_time) begin
      if (errors[JOB_START_REFUSED]) begin
        fail($sformatf("csr_reset: start acknowledged before the reset (offset %0d) was carried out again", offset));
      end
    end else if (ack_time > release_time) begin
      if (!errors[JOB_START_REFUSED]) begin
        fail($sformatf("csr_reset: start not acknowledged before the reset (offset %0d) was not carried out after it",
                       offset));
      end
    end else begin
      note($sformatf("csr_reset: offset %0d acknowledged during the reset, START_REFUSED %0d", offset,
                     errors[JOB_START_REFUSED]));
    end
    note($sformatf("csr_reset: offset %0d, request at %0.1f ns, reset %0.1f to %0.1f ns, ack at %0.1f ns, refused %0d",
                   offset, request_time, reset_time, release_time, ack_time, errors[JOB_START_REFUSED]));
    csr_write(ADDR_ERR_JOB, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0000_0007, 32'h0, "csr_reset: STATUS after the reset");
  endtask

  task automatic reset_during_read(input int offset);
    logic [31:0] data;
    bit done;
    fork
      u_csr.access(1'b0, ADDR_ID, 32'h0, data, done);
      begin
        @(posedge reg_clk);
        repeat (offset) @(posedge reg_clk);
        core_reset(16);
      end
    join
    if (!done || data[31:16] !== 16'h5753) begin
      fail($sformatf("csr_reset: ID read with a reset after %0d cycles gave %08h", offset, data));
    end
    wait_grants("csr_reset read");
  endtask

  // Numerics at the edges: NaN, flush, saturation and cancellation
  task automatic run_numerics();
    wse_job job;
    int counts [SLICES];
    note("numerics: extreme activations and scales, C = 2");
    act_gap_percent = 10;
    stack_beat_gap_percent = 3;
    load_extreme_vector(16);
    start_job(2, 1'b0, job);
    counts = '{8, 8, 8, 8};
    queue_random_job(job, counts, 11000, DATA_EXTREME);
    wait_job_done(6000, "numerics extreme");
    check_job_end(job, "numerics extreme");

    note("numerics: saturation, cancellation, flush and NaN inside row blocks, C = 3");
    load_special_vector(3, 1'b0);
    start_job(3, 1'b0, job);
    queue_special_tiles(job);
    wait_job_done(6000, "numerics special");
    check_job_end(job, "numerics special");

    note("numerics: one peak exponent in each MX block of every row, C = 8");
    load_peak_vector();
    start_job(PEAK_BLOCKS, 1'b0, job);
    queue_peak_tiles(job);
    wait_job_done(6000, "numerics peaks");
    check_job_end(job, "numerics peaks");

    note("numerics: infinite and NaN activations, C = 2");
    load_special_vector(2, 1'b1);
    start_job(2, 1'b0, job);
    counts = '{2, 2, 2, 2};
    queue_random_job(job, counts, 13000, DATA_TYPICAL);
    wait_job_done(3000, "numerics NaN activations");
    check_job_end(job, "numerics NaN activations");
  endtask

  // Finite activations over the whole exponent range
  task automatic load_extreme_vector(input int beats);
    logic [255:0] vector [$];
    make_vector(beats, DATA_EXTREME, vector);
    foreach (vector[i]) begin
      for (int k = 0; k < 16; k++) begin
        if (vector[i][16*k + 7 +: 8] == 8'hFF) begin
          vector[i][16*k + 7 +: 8] = 8'hFE;
        end
      end
    end
    u_act.queue_load(vector, 1'b1);
    wait_load("extreme vector");
  endtask

  // Activation exponents climb by 4 from lane to lane of each MX block in
  // column blocks 0 to 3 and fall by 4 in column blocks 4 to 7. The base
  // moves by 4 from one column block to the next, so that bits 2 and 3 of
  // every lane's exponent take both values.
  localparam int PEAK_BLOCKS = 8;

  function automatic int peak_exponent(input int column_block, input int lane);
    int base;
    base = 60 + 4 * (column_block % 4);
    return (column_block < 4) ? base + 4 * lane : base + 4 * (31 - lane);
  endfunction

  task automatic load_peak_vector();
    logic [255:0] vector [$];
    make_vector(8 * PEAK_BLOCKS, DATA_TYPICAL, vector);
    for (int a = 0; a < 128 * PEAK_BLOCKS; a++) begin
      vector[a / 16][16 * (a % 16) + 7 +: 8] = 8'(peak_exponent(a / 128, a % 32));
    end
    u_act.queue_load(vector, 1'b1);
    wait_load("peak vector");
  endtask

  // Row r of every tile has its largest product exponent in lane r of each
  // MX block, next to a lane 4 below it: the lanes past r are zeroed on the
  // side where the exponents climb, and every other element is nonzero. The
  // scales bring each block to within 3 of the same block exponent, so no
  // tile is lost in the sum of its row block, and the largest block moves
  // from row to row.
  function automatic logic [511:0] peak_row(input logic [511:0] row, input bit climbing, input int peak);
    for (int c = 0; c < COLUMNS; c++) begin
      int lane;
      logic [3:0] element;
      lane = c % BLOCK_SIZE;
      element = row[4*c +: 4];
      if (climbing ? lane > peak : lane < peak) begin
        element = '0;
      end else if (element[2:0] == '0) begin
        element[1] = 1'b1;
      end
      row[4*c +: 4] = element;
    end
    return row;
  endfunction

  task automatic queue_peak_tiles(input wse_job job);
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < PEAK_BLOCKS; n++) begin
        wse_tile tile;
        tile = make_tile(job, s, n, 14000, DATA_TYPICAL);
        for (int r = 0; r < ROWS; r++) begin
          tile.rows[r] = peak_row(tile.rows[r], n < 4, r);
          for (int j = 0; j < BLOCKS; j++) begin
            tile.scales[r][8*j +: 8] = 8'(197 - peak_exponent(n, r) + (r + j) % 4);
          end
        end
        job.add(tile);
        stack_queue[stimulus_random.below(STACKS)].push_back(tile);
      end
    end
  endtask

  // Pairs of equal activations in block 0, and on request one infinity and one NaN
  task automatic load_special_vector(input int blocks, input bit specials);
    logic [255:0] vector [$];
    make_vector(8 * blocks, DATA_TYPICAL, vector);
    for (int b = 0; b < blocks; b++) begin
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < 16; k += 2) begin
          vector[8 * b + i][16*(k + 1) +: 16] = vector[8 * b + i][16*k +: 16];
        end
      end
    end
    if (specials) begin
      // Infinity in block 2 of column block 1, NaN in block 3 of column block 0
      vector[8 + 4][15:0] = 16'h7F80;
      vector[7][16*15 +: 16] = 16'hFFC1;
    end
    u_act.queue_load(vector, 1'b1);
    wait_load("special vector");
  endtask

  // Rows that saturate, cancel, flush, turn NaN, or cancel a whole block
  task automatic queue_special_tiles(input wse_job job);
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 6; n++) begin
        wse_tile tile;
        tile = make_tile(job, s, n, 12000, DATA_TYPICAL);
        for (int r = 0; r < ROWS; r++) begin
          case (r % 6)
            0: tile.scales[r] = 32'hFEFEFEFE;
            1: tile.scales[r] = 32'h00000000;
            2: begin
              tile.scales[r] = 32'hFDFDFDFD;
              tile.rows[r] = {128{(n % 2) ? 4'hF : 4'h7}};
            end
            3: begin
              if (n % 3 == 1) begin
                tile.scales[r][31:24] = 8'hFF;
              end
            end
            4: begin
              // Block 0 sums to zero at a large exponent
              for (int c = 0; c < 32; c += 2) begin
                tile.rows[r][4*(c + 1) +: 4] = tile.rows[r][4*c +: 4] ^ 4'h8;
              end
              tile.scales[r][7:0] = 8'hF0;
            end
            default: ;
          endcase
        end
        job.add(tile);
        stack_queue[stimulus_random.below(STACKS)].push_back(tile);
      end
    end
  endtask

  `include "wse_tb_protocol.svh"
