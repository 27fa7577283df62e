// Directed tests from the protocol models

  int case_errors_before;

  task automatic case_begin(input string name);
    case_errors_before = error_count;
    note($sformatf("%s: begin", name));
  endtask

  task automatic case_end(input string name);
    note($sformatf("%s: %s", name, (error_count == case_errors_before) ? "PASS" : "FAIL"));
  endtask

  // Give a tile scales of its own, so that a row computed with another
  // tile's scale word shows in the results
  function automatic void set_scales(wse_tile tile, int base);
    for (int r = 0; r < ROWS; r++) begin
      for (int j = 0; j < BLOCKS; j++) begin
        tile.scales[r][8*j +: 8] = 8'(base + (r + j) % 3);
      end
    end
  endfunction

  task automatic wait_releases(input int slice, input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (scoreboard.releases[slice] < count) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: slice %0d released %0d of %0d tiles after %0d cycles", what, slice,
                       scoreboard.releases[slice], count, limit));
        return;
      end
    end
  endtask

  function automatic void expect_order(input int slice, input int count, input string what);
    string seen;
    bit wrong;
    seen = "";
    wrong = (scoreboard.release_order[slice].size() != count);
    foreach (scoreboard.release_order[slice][i]) begin
      seen = {seen, $sformatf(" %0d", scoreboard.release_order[slice][i])};
      wrong |= (scoreboard.release_order[slice][i] != i);
    end
    if (wrong) begin
      fail($sformatf("%s: slice %0d released tiles%s, expected 0 to %0d in order", what, slice, seen, count - 1));
    end
  endfunction

  task automatic run_protocol();
    note("protocol: directed tests from the protocol models");
    load_vector(32, DATA_TYPICAL);
    protocol_next_after_start();
    protocol_last_row_gap();
    protocol_first_tile_head();
    protocol_credit_after_release();
    protocol_start_after_grants();
    protocol_init_ends_job();
  endtask

  // Tiles 1 to 3 wait complete in their slots when tile 0 arrives last, so
  // no beat reaches slice 0 after tile 0 starts and bank group 0 stays free.
  // Which scale word a start uses is inside the slice, so the results and
  // the spacing of the releases are checked instead.
  task automatic protocol_next_after_start();
    wse_job job;
    wse_tile tiles [4];
    int waited;
    case_begin("next_after_start");
    start_job(4, 1'b0, job);
    for (int n = 0; n < 4; n++) begin
      tiles[n] = make_tile(job, 0, n, 100, DATA_TYPICAL);
      set_scales(tiles[n], 118 + 5 * n);
      job.add(tiles[n]);
    end
    for (int n = 1; n < 4; n++) begin
      stack_queue[n].push_back(tiles[n]);
    end

    // Send tile 0 once the others are in the ROB
    waited = 0;
    while (!(tiles[1].sent && tiles[2].sent && tiles[3].sent) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    if (scoreboard.releases[0] != 0) begin
      fail("next_after_start: a tile was released before tile 0 arrived");
    end
    stack_queue[0].push_back(tiles[0]);
    wait_job_done(2000, "next_after_start");
    expect_order(0, 4, "next_after_start");

    // With no input traffic each tile starts right after the last row read of the one before
    for (int n = 1; n < scoreboard.slice_release_cycles[0].size(); n++) begin
      longint spacing;
      spacing = scoreboard.slice_release_cycles[0][n] - scoreboard.slice_release_cycles[0][n - 1];
      note($sformatf("next_after_start: tile %0d released %0d cycles after tile %0d", n, spacing, n - 1));
      if (spacing != ROWS) begin
        fail($sformatf("next_after_start: tile %0d took %0d cycles with no input traffic, expected %0d", n,
                       spacing, ROWS));
      end
    end
    check_job_end(job, "next_after_start");
    case_end("next_after_start");
  endtask

  // Bank group schedule of one tile's row reads while another tile's beats
  // are written, as the specification gives it. Returns the credit cycle,
  // three edges after the last row read that issues.
  function automatic int predicted_credit(input int reads_start, input int write_latency, input int offset,
                                          input int pauses [BEATS_PER_TILE], output bit last_waited);
    int write_at [BEATS_PER_TILE];
    int at;
    int paused;
    last_waited = 0;
    paused = 0;
    for (int k = 0; k < BEATS_PER_TILE; k++) begin
      paused += pauses[k];
      write_at[k] = offset + k + write_latency + paused;
    end
    at = reads_start;
    for (int r = 0; r < ROWS; r++) begin
      bit blocked;
      do begin
        blocked = 0;
        for (int k = 2; k < BEATS_PER_TILE; k++) begin
          blocked |= (write_at[k] == at && k % 2 == r % 2);
        end
        if (blocked) begin
          at++;
          last_waited |= (r == ROWS - 1);
        end
      end while (blocked);
      if (r < ROWS - 1) begin
        at++;
      end
    end
    return at + 3;
  endfunction

  // Pauses of a tile with one empty cycle before one beat, or none
  function automatic void one_gap(input int gap_beat, output int pauses [BEATS_PER_TILE]);
    foreach (pauses[k]) begin
      pauses[k] = (k == gap_beat) ? 1 : 0;
    end
  endfunction

  // One pair of tiles on slice 1: A from stack 0 at a fixed cycle, B from
  // stack 1 a number of cycles later, with at most one gap before a beat
  int gap_sequence;

  task automatic gap_trial(input wse_job job, input int offset, input int gap_beat, output int credit_a);
    wse_tile first;
    wse_tile second;
    longint base;
    first = make_tile(job, 1, gap_sequence, 200, DATA_TYPICAL);
    second = make_tile(job, 1, gap_sequence + 1, 200, DATA_TYPICAL);
    set_scales(first, 120);
    set_scales(second, 127);
    if (gap_beat >= 0) begin
      second.gap_before[gap_beat] = 1;
    end
    job.add(first);
    job.add(second);
    base = cycle + 4;
    first.not_before = base;
    second.not_before = base + offset;
    stack_queue[0].push_back(first);
    stack_queue[1].push_back(second);
    wait_releases(1, gap_sequence + 2, 1000, "last_row_gap");
    credit_a = -1;
    if (scoreboard.slice_release_cycles[1].size() > gap_sequence) begin
      credit_a = int'(scoreboard.slice_release_cycles[1][gap_sequence] - base);
    end
    gap_sequence += 2;
    wait_cycles(30);
  endtask

  // Tile B's writes meet tile A's last row reads. The read schedule is
  // inside the slice, and the receive latency to the ROB is not given, so
  // the credit of A at the pins is compared with the schedule above. The
  // latency is fitted from back-to-back offsets, where the last row read
  // never loses to a write, and the gap positions are then predicted.
  task automatic protocol_last_row_gap();
    wse_job job;
    int reference;
    int reference_end;
    int low;
    int high;
    int measured [$];
    int fitted [$];
    int latency;
    int gap_offset;
    int waits;
    case_begin("last_row_gap");
    start_job(1, 1'b1, job);
    gap_sequence = 0;

    // Tile A alone
    gap_trial(job, 400, -1, reference);
    note($sformatf("last_row_gap: tile A alone credited %0d cycles after its beat 0", reference));

    // Back-to-back beats of B at every offset across the end of A's reads
    low = reference - 26;
    high = reference - 2;
    if (low < BEATS_PER_TILE + 4) begin
      fail($sformatf("last_row_gap: A's credit at %0d leaves no room for B behind A", reference));
      low = BEATS_PER_TILE + 4;
    end
    for (int offset = low; offset <= high; offset++) begin
      int credit_a;
      gap_trial(job, offset, -1, credit_a);
      measured.push_back(credit_a);
      if (credit_a < reference) begin
        fail($sformatf("last_row_gap: B at %0d cycles brought A's credit %0d cycles early", offset,
                       reference - credit_a));
      end
    end
    for (int write_latency = 0; write_latency < 24; write_latency++) begin
      bit match;
      match = 1;
      for (int offset = low; offset <= high; offset++) begin
        bit last_waited;
        int pauses [BEATS_PER_TILE];
        one_gap(-1, pauses);
        match &= (predicted_credit(reference - 3 - (ROWS - 1), write_latency, offset, pauses, last_waited)
                  == measured[offset - low]);
      end
      if (match) begin
        fitted.push_back(write_latency);
      end
    end
    if (fitted.size() != 1) begin
      string line;
      line = "";
      foreach (measured[i]) begin
        line = {line, $sformatf(" %0d", measured[i] - reference)};
      end
      fail($sformatf("last_row_gap: %0d receive latencies explain A's delays%s at offsets %0d to %0d",
                     fitted.size(), line, low, high));
      case_end("last_row_gap");
      return;
    end
    latency = fitted[0];
    note($sformatf("last_row_gap: back-to-back offsets %0d to %0d fit a latency of %0d cycles to the ROB", low,
                   high, latency));

    // One gap before each beat of B, B placed so that its middle beats meet A's last reads
    gap_offset = reference - 3 - (ROWS - 1) + (ROWS - 2) - 18 - latency;
    waits = 0;
    for (int gap_beat = 6; gap_beat <= 30; gap_beat++) begin
      int credit_a;
      int want;
      bit last_waited;
      int pauses [BEATS_PER_TILE];
      one_gap(gap_beat, pauses);
      want = predicted_credit(reference - 3 - (ROWS - 1), latency, gap_offset, pauses, last_waited);
      waits += last_waited;
      gap_trial(job, gap_offset, gap_beat, credit_a);
      if (credit_a != want) begin
        fail($sformatf("last_row_gap: gap before beat %0d of B: A credited at %0d, expected %0d", gap_beat,
                       credit_a, want));
      end
      if (credit_a < reference) begin
        fail($sformatf("last_row_gap: gap before beat %0d of B brought A's credit early", gap_beat));
      end
      note($sformatf("last_row_gap: gap before beat %0d of B, A credited %0d cycles late%s", gap_beat,
                     credit_a - reference, last_waited ? ", its last row read waited" : ""));
    end

    // A release at the planned read shows only where the last read itself waits
    if (waits == 0) begin
      fail("last_row_gap: no gap position made A's last row read wait");
    end

    scale_after_start(job, latency, reference);

    // Tile A alone again, to show the trials started from the same state
    gap_trial(job, 400, -1, reference_end);
    if (reference_end != reference) begin
      fail($sformatf("last_row_gap: tile A alone credited at %0d, first at %0d", reference_end, reference));
    end
    wait_job_done(2000, "last_row_gap");
    check_job_end(job, "last_row_gap");
    case_end("last_row_gap");
  endtask

  // Tile B waits complete in slice 1 while tile A starts, and tile C follows
  // A on stack 0. C pauses so that bank group 0 is free in the cycle after
  // A's start, group 1 is free once two cycles later, and from then on C's
  // writes and A's rows keep both groups busy until A's last row read. B's
  // second scale word is read in that free cycle of group 1 and its first
  // only after A's reads, so a scale word of A taken in place of B's shows
  // in rows 0 to 15 of B.
  task automatic scale_after_start(input wse_job job, input int latency, input int reference);
    wse_tile first;
    wse_tile waiting;
    wse_tile follower;
    int reads_start;
    int start_delay;
    int credit_a;
    int want;
    bit last_waited;
    longint base;
    first = make_tile(job, 1, gap_sequence, 200, DATA_TYPICAL);
    waiting = make_tile(job, 1, gap_sequence + 1, 200, DATA_TYPICAL);
    follower = make_tile(job, 1, gap_sequence + 2, 200, DATA_TYPICAL);
    set_scales(first, 120);
    set_scales(waiting, 127);
    set_scales(follower, 123);
    job.add(first);
    job.add(waiting);
    job.add(follower);

    // Place C's beats around A's start, which follows A's last write
    reads_start = reference - 3 - (ROWS - 1);
    start_delay = reads_start - (BEATS_PER_TILE - 1 + latency);
    note($sformatf("scale_after_start: A starts %0d cycles after its last write", start_delay));
    if (start_delay < 4) begin
      fail($sformatf("scale_after_start: A starts only %0d cycles after its last write, too soon for C's pauses",
                     start_delay));
      return;
    end
    follower.gap_before[2] = start_delay - 4;
    follower.gap_before[3] = 1;
    follower.gap_before[4] = 2;

    // Send B, then A with C right behind it
    stack_queue[2].push_back(waiting);
    wait_stacks_idle(1000, "scale_after_start: B");
    wait_cycles(20);
    base = cycle + 4;
    first.not_before = base;
    stack_queue[0].push_back(first);
    stack_queue[0].push_back(follower);
    wait_releases(1, gap_sequence + 3, 1000, "scale_after_start");

    // A's row 1 waits for C's beat 3, and no other row waits
    want = predicted_credit(reads_start, latency, BEATS_PER_TILE, follower.gap_before, last_waited);
    credit_a = -1;
    if (scoreboard.slice_release_cycles[1].size() > gap_sequence) begin
      credit_a = int'(scoreboard.slice_release_cycles[1][gap_sequence] - base);
    end
    if (credit_a != want || want != reference + 1) begin
      fail($sformatf("scale_after_start: A credited at %0d, expected %0d (%0d alone)", credit_a, want, reference));
    end
    gap_sequence += 3;
    wait_cycles(30);
  endtask

  // Tiles 2, 0 and 1 arrive in that order, first after a reset and then
  // after a job start. Tile 0 starts as soon as it is valid, before tile 1
  // has arrived, because nothing at the ports holds the first start of a
  // job. Starts are seen in the order of the credits.
  task automatic first_tile_order(input wse_job job, input int slice, input string what);
    wse_tile tiles [3];
    longint base;
    for (int n = 0; n < 3; n++) begin
      tiles[n] = make_tile(job, slice, n, 300, DATA_TYPICAL);
      set_scales(tiles[n], 119 + 6 * n);
      job.add(tiles[n]);
    end
    base = cycle + 4;
    tiles[2].not_before = base;
    tiles[0].not_before = base + BEATS_PER_TILE + 4;
    stack_queue[1].push_back(tiles[2]);
    stack_queue[0].push_back(tiles[0]);
    stack_queue[0].push_back(tiles[1]);
    wait_job_done(3000, what);
    if (!(tiles[2].sent_cycle < tiles[0].sent_cycle && tiles[0].sent_cycle < tiles[1].sent_cycle)) begin
      fail($sformatf("%s: bench sent the tiles out of the order 2, 0, 1", what));
    end
    expect_order(slice, 3, what);
    check_job_end(job, what);
  endtask

  task automatic protocol_first_tile_head();
    wse_job job;
    case_begin("first_tile_head");
    core_reset(16);
    wait_grants("first_tile_head");
    load_vector(32, DATA_TYPICAL);
    start_job(1, 1'b0, job);
    first_tile_order(job, 3, "first_tile_head after a reset");
    start_job(1, 1'b1, job);
    first_tile_order(job, 3, "first_tile_head after a job start");
    case_end("first_tile_head");
  endtask

  // Each stack sends two tiles through one slot of an idle slice, the second
  // on the credit of the first. The last row read is inside the slice, so
  // the credit is checked against the last beat at the pins.
  task automatic protocol_credit_after_release();
    wse_job job;
    int latency [STACKS][2];
    case_begin("credit_after_release");
    start_job(1, 1'b1, job);
    for (int p = 0; p < STACKS; p++) begin
      wse_tile tiles [2];
      int slice;
      int slot;
      slice = (p + 2) % SLICES;
      slot = p + STACKS;
      for (int n = 0; n < 2; n++) begin
        tiles[n] = make_tile(job, slice, n, 400, DATA_TYPICAL);
        tiles[n].forced_slot = slot;
        set_scales(tiles[n], 121 + 4 * n);
        job.add(tiles[n]);
        stack_queue[p].push_back(tiles[n]);
      end
      wait_releases(slice, 2, 1000, "credit_after_release");
      wait_cycles(10);

      // One credit for each tile, after its last beat and before the next tile's first
      if (scoreboard.slice_release_cycles[slice].size() != 2) begin
        fail($sformatf("credit_after_release: %0d credits of slice %0d for two tiles",
                       scoreboard.slice_release_cycles[slice].size(), slice));
      end else begin
        for (int n = 0; n < 2; n++) begin
          latency[p][n] = int'(scoreboard.slice_release_cycles[slice][n] - tiles[n].sent_cycle);
          if (latency[p][n] < ROWS + 3) begin
            fail($sformatf("credit_after_release: stack %0d tile %0d credited %0d cycles after its last beat, before its rows could be read",
                           p, n, latency[p][n]));
          end
        end
        if (scoreboard.slice_release_cycles[slice][0] >= tiles[1].sent_cycle - (BEATS_PER_TILE - 1)) begin
          fail($sformatf("credit_after_release: stack %0d sent tile 1 before the credit of tile 0", p));
        end
        if (latency[p][0] != latency[p][1]) begin
          fail($sformatf("credit_after_release: stack %0d credited its tiles %0d and %0d cycles after their last beats",
                         p, latency[p][0], latency[p][1]));
        end
        note($sformatf("credit_after_release: stack %0d, slice %0d slot %0d credited %0d cycles after the last beat",
                       p, slice, slot, latency[p][0]));
      end
    end
    check_job_end(job, "credit_after_release");
    case_end("credit_after_release");
  endtask

  // Poll STATUS and start the moment GRANTING and ABORTING read low
  task automatic start_after_grant_round(input int cblocks, input bit reuse, input string what, output wse_job job);
    logic [31:0] status;
    int granting_reads;
    granting_reads = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      csr_read(ADDR_STATUS, status);
      if (!status[4] && !status[3]) begin
        break;
      end
      granting_reads++;
    end
    if (!scoreboard.grants_done()) begin
      fail($sformatf("%s: GRANTING read low before every init grant reached its stack", what));
    end
    note($sformatf("%s: GRANTING read high %0d times, starting", what, granting_reads));
    start_job(cblocks, reuse, job, 1'b0);
  endtask

  // Every slot of every slice is needed: 14 tiles wait in the slots before tile 0
  task automatic queue_every_slot(input wse_job job, input int row_block_base);
    int order [STACKS][$];
    order[0] = '{1, 4, 8, 12};
    order[1] = '{2, 5, 9, 13};
    order[2] = '{3, 6, 10};
    order[3] = '{7, 11};
    for (int s = 0; s < SLICES; s++) begin
      wse_tile tiles [14];
      for (int n = 0; n < 14; n++) begin
        tiles[n] = make_tile(job, s, n, row_block_base, DATA_TYPICAL);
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
    foreach (zero_tiles[s]) begin
      stack_queue[3].push_back(zero_tiles[s]);
    end
    zero_tiles.delete();
  endtask

  task automatic protocol_start_after_grants();
    wse_job job;
    logic [255:0] vector [$];
    logic [31:0] status;
    bit done;
    int granting_reads;
    case_begin("start_after_grants");
    core_reset(16);

    // Load during the grants and read STATUS from the first cycle after the reset
    make_vector(8, DATA_TYPICAL, vector);
    u_act.queue_load(vector, 1'b1);
    granting_reads = 0;
    u_csr.access(1'b0, ADDR_STATUS, 32'h0, status, done, 1'b1);
    while (done && status[4] && granting_reads < 60) begin
      granting_reads++;
      csr_read(ADDR_STATUS, status);
    end
    if (!done || status[4]) begin
      fail($sformatf("start_after_grants: GRANTING still high after %0d reads", granting_reads));
    end
    if (!scoreboard.grants_done()) begin
      fail("start_after_grants: GRANTING read low before every init grant reached its stack");
    end
    note($sformatf("start_after_grants: GRANTING read high %0d times after the reset", granting_reads));
    wait_load("start_after_grants");
    start_job(1, 1'b0, job, 1'b0);
    queue_every_slot(job, 500);
    wait_job_done(6000, "start_after_grants");
    check_job_end(job, "start_after_grants");
    case_end("start_after_grants");
  endtask

  // Abort as abort_job does, but leave the stacks' queues to the stacks
  task automatic abort_keeping_queues(input string what);
    scoreboard.abort_issued();
    act_model.release_pending = 1;
    running_job = -1;
    fork
      csr_write(ADDR_CTRL, ctrl_word(1'b0, 1'b1, 1'b0, 0));
      begin
        while (csr_req !== 1'b1) begin
          @(posedge clk);
        end
        scoreboard.abort_reach_cycle = cycle + WRITE_REACH;
      end
    join
    scoreboard.abort_acknowledged();
    act_model.abort();
    act_model.release_pending = 0;
    wait_grants(what);
  endtask

  // Stack 1 holds tiles 0 and 1 of slice 0 when the job ends, and must drop
  // them at its first init grant, or the next job waits behind them
  task automatic protocol_init_ends_job();
    wse_job job;
    case_begin("init_ends_job");
    for (int variant = 0; variant < 2; variant++) begin
      string what;
      what = (variant == 0) ? "init_ends_job after an abort" : "init_ends_job after a reset";
      start_job(1, 1'b1, job);
      for (int n = 0; n < 2; n++) begin
        wse_tile tile;
        tile = make_tile(job, 0, n, 600, DATA_TYPICAL);
        tile.not_before = cycle + 1000000;
        job.add(tile);
        stack_queue[1].push_back(tile);
      end
      wait_cycles(40);
      dropped_at_grant[1] = 0;
      grant_queue_depth[1][0][1] = -1;
      if (variant == 0) begin
        abort_keeping_queues(what);
      end else begin
        core_reset(16);
        wait_grants(what);
      end
      if (grant_queue_depth[1][0][1] != 2 || dropped_at_grant[1] != 2) begin
        fail($sformatf("%s: stack 1 held %0d tiles at the grant of slice 0 slot 1 and dropped %0d, expected 2",
                       what, grant_queue_depth[1][0][1], dropped_at_grant[1]));
      end
      if (!g_stack[1].u_stack.credit[0][1]) begin
        fail($sformatf("%s: stack 1 does not hold the credit of slice 0 slot 1", what));
      end
      if (variant == 1) begin
        load_vector(8, DATA_TYPICAL);
      end
      start_after_grant_round(1, variant == 0, what, job);
      queue_every_slot(job, 700);
      wait_job_done(6000, what);
      check_job_end(job, what);
    end
    case_end("init_ends_job");
  endtask
