diff --git a/tb/wse_tb_arbitration.svh b/tb/wse_tb_arbitration.svh
new file mode 100644
index 0000000..d94952b
--- /dev/null
+++ b/tb/wse_tb_arbitration.svh
@@ -0,0 +1,214 @@
+// Round-robin arbitration of the slices
+
+  // Tiles as the block took them at the receive ports
+  typedef struct {
+    int stack;
+    int slice;
+    int sequence_number;
+    longint first_cycle;
+    longint last_cycle;
+  } taken_tile_t;
+
+  taken_tile_t taken [SLICES][$];
+  taken_tile_t port_tile [STACKS];
+  int port_beats [STACKS];
+
+  // Log each tile when its beat 35 is taken or a new beat 0 cuts it short.
+  // A tile's last beat is taken only while the switch forwards it, because
+  // the receive FIFO holds far fewer than 36 beats, so the log of a slice is
+  // in the order of its grants.
+  always @(posedge clk) begin
+    for (int p = 0; p < STACKS; p++) begin
+      if (!rst_n) begin
+        port_beats[p] = 0;
+      end else if (rx_valid[p] === 1'b1 && rx_ready[p] === 1'b1) begin
+        if (rx_first[p] === 1'b1) begin
+          if (port_beats[p] > 0) begin
+            taken[port_tile[p].slice].push_back(port_tile[p]);
+          end
+          port_tile[p].stack = p;
+          port_tile[p].slice = int'(rx_data[p][1:0]);
+          port_tile[p].sequence_number = int'(rx_data[p][37:22]);
+          port_tile[p].first_cycle = cycle;
+          port_beats[p] = 0;
+        end
+        if (rx_first[p] === 1'b1 || port_beats[p] > 0) begin
+          port_beats[p]++;
+          port_tile[p].last_cycle = cycle;
+        end
+        if (port_beats[p] == BEATS_PER_TILE) begin
+          taken[port_tile[p].slice].push_back(port_tile[p]);
+          port_beats[p] = 0;
+        end
+      end
+    end
+  end
+
+  function automatic int taken_count(input int slice);
+    return taken[slice].size();
+  endfunction
+
+  // Grants of a slice from its pointer, while every stack with tiles left waits
+  function automatic void rotation(input int pointer, input int counts [STACKS], output int order [$]);
+    int left [STACKS];
+    int total;
+    order.delete();
+    total = 0;
+    for (int p = 0; p < STACKS; p++) begin
+      left[p] = counts[p];
+      total += counts[p];
+    end
+    while (order.size() < total) begin
+      for (int i = 0; i < STACKS; i++) begin
+        int candidate;
+        candidate = (pointer + i) % STACKS;
+        if (left[candidate] > 0) begin
+          order.push_back(candidate);
+          left[candidate]--;
+          pointer = (candidate + 1) % STACKS;
+          break;
+        end
+      end
+    end
+  endfunction
+
+  // Pointer of a slice after the tiles logged so far, with the reset or
+  // abort before them
+  function automatic int pointer_after_log(input int slice);
+    if (taken[slice].size() == 0) begin
+      return 0;
+    end
+    return (taken[slice][$].stack + 1) % STACKS;
+  endfunction
+
+  // Compare the wins on a slice from log entry start on with the rotation,
+  // and count for each tile the other stacks' tiles taken while it waited
+  task automatic check_rotation(input int slice, input int start, input int pointer, input int counts [STACKS],
+                                input string what);
+    int want [$];
+    string seen;
+    string expected;
+    int worst [STACKS];
+    longint widest;
+    bit wrong;
+    rotation(pointer, counts, want);
+    seen = "";
+    expected = "";
+    foreach (want[i]) begin
+      expected = {expected, $sformatf(" %0d", want[i])};
+    end
+    wrong = (taken[slice].size() - start != want.size());
+    for (int i = start; i < taken[slice].size(); i++) begin
+      seen = {seen, $sformatf(" %0d", taken[slice][i].stack)};
+      if (i - start < want.size() && taken[slice][i].stack != want[i - start]) begin
+        wrong = 1;
+      end
+    end
+    note($sformatf("%s: slice %0d from pointer %0d won by stacks%s", what, slice, pointer, seen));
+    if (wrong) begin
+      fail($sformatf("%s: slice %0d won by stacks%s, round-robin from pointer %0d gives%s", what, slice, seen,
+                     pointer, expected));
+    end
+
+    // Count the tiles whose last beat falls between a tile's beat 0 and its
+    // last beat, which takes in the tile in progress when it begins to wait
+    for (int p = 0; p < STACKS; p++) begin
+      worst[p] = 0;
+    end
+    widest = 0;
+    for (int i = start; i < taken[slice].size(); i++) begin
+      int ahead;
+      ahead = 0;
+      for (int j = 0; j < taken[slice].size(); j++) begin
+        if (taken[slice][j].stack != taken[slice][i].stack
+            && taken[slice][j].last_cycle > taken[slice][i].first_cycle
+            && taken[slice][j].last_cycle < taken[slice][i].last_cycle) begin
+          ahead++;
+        end
+      end
+      if (ahead > STACKS - 1) begin
+        fail($sformatf("%s: stack %0d's tile %0d of slice %0d waited behind %0d tiles of other stacks", what,
+                       taken[slice][i].stack, taken[slice][i].sequence_number, slice, ahead));
+      end
+      if (ahead > worst[taken[slice][i].stack]) begin
+        worst[taken[slice][i].stack] = ahead;
+      end
+
+      // Check that a stack waiting through the tile before is granted in the
+      // cycle after that tile's beat 35. The same stack winning again is
+      // left out, because its beat 0 reaches the head only then.
+      if (i > start && taken[slice][i].stack != taken[slice][i - 1].stack) begin
+        longint spacing;
+        spacing = taken[slice][i].last_cycle - taken[slice][i - 1].last_cycle;
+        if (spacing > widest) begin
+          widest = spacing;
+        end
+        if (spacing > BEATS_PER_TILE) begin
+          fail($sformatf("%s: stack %0d won slice %0d %0d cycles after stack %0d, expected %0d", what,
+                         taken[slice][i].stack, slice, spacing, taken[slice][i - 1].stack, BEATS_PER_TILE));
+        end
+      end
+    end
+    note($sformatf("%s: most tiles of other stacks waited behind, stacks 0 to 3: %0d %0d %0d %0d", what, worst[0],
+                   worst[1], worst[2], worst[3]));
+    note($sformatf("%s: wins of another stack at most %0d cycles apart", what, widest));
+  endtask
+
+  // Queue tiles of one slice in the order of their wins, numbered from first
+  // on, each stack's own tiles back to back
+  task automatic queue_rotation(input wse_job job, input int slice, input int order [$], input int first,
+                                input int row_block_base);
+    foreach (order[i]) begin
+      wse_tile tile;
+      tile = make_tile(job, slice, first + i, row_block_base, DATA_TYPICAL);
+      job.add(tile);
+      stack_queue[order[i]].push_back(tile);
+    end
+  endtask
+
+  // All four stacks contend for slice 3. A lone tile of stack 2 sets the
+  // pointer to 3 first, and the stacks run out of tiles at different times,
+  // so the pointer passes over them. An abort then sets the pointer to 0.
+  task automatic arbitration_rotation();
+    wse_job job;
+    wse_tile lone;
+    int counts [STACKS];
+    int order [$];
+    int start;
+    note("ooo: four stacks contend for slice 3 after a lone tile of stack 2, C = 1");
+    stack_gap_percent = 0;
+    stack_beat_gap_percent = 0;
+    start_job(1, 1'b1, job);
+    start = taken[3].size();
+    lone = make_tile(job, 3, 0, 800, DATA_TYPICAL);
+    job.add(lone);
+    stack_queue[2].push_back(lone);
+
+    // The others begin while the lone tile holds the slice
+    counts = '{3, 4, 2, 3};
+    rotation(3, counts, order);
+    queue_rotation(job, 3, order, 1, 800);
+    for (int p = 0; p < STACKS; p++) begin
+      if (p != 2) begin
+        stack_queue[p][0].delay_before = 8;
+      end
+    end
+    wait_job_done(4000, "ooo rotation");
+    if (taken[3].size() <= start || taken[3][start].stack != 2) begin
+      fail("ooo rotation: the lone tile of stack 2 did not win slice 3 first");
+    end
+    check_rotation(3, start + 1, 3, counts, "ooo rotation");
+    check_job_end(job, "ooo rotation");
+
+    // Two tiles on each stack, all beginning in one cycle
+    abort_job("ooo rotation");
+    note("ooo: four stacks contend for slice 3 after an abort, C = 1");
+    start_job(1, 1'b1, job);
+    start = taken[3].size();
+    counts = '{2, 2, 2, 2};
+    rotation(0, counts, order);
+    queue_rotation(job, 3, order, 0, 850);
+    wait_job_done(4000, "ooo rotation after an abort");
+    check_rotation(3, start, 0, counts, "ooo rotation after an abort");
+    check_job_end(job, "ooo rotation after an abort");
+  endtask
diff --git a/tb/wse_tb_runs.svh b/tb/wse_tb_runs.svh
index c775a31..3adc8f6 100644
--- a/tb/wse_tb_runs.svh
+++ b/tb/wse_tb_runs.svh
@@ -146,6 +146,8 @@
   task automatic run_ooo();
     wse_job job;
     int counts [SLICES];
+    int start;
+    int pointer;
     note("ooo: random global order over random stacks with gaps, C = 2");
     act_gap_percent = 30;
     load_vector(16, DATA_TYPICAL);
@@ -165,6 +167,8 @@
     stack_beat_gap_percent = 0;
     result_ready_percent = 85;
     start_job(1, 1'b1, job);
+    start = taken_count(2);
+    pointer = pointer_after_log(2);
     for (int round = 0; round < 2; round++) begin
       int slice;
       slice = (round == 0) ? 2 : 0;
@@ -182,11 +186,9 @@
     note($sformatf("ooo: rx_ready low while valid for %0d %0d %0d %0d cycles", stack_ready_low[0],
                    stack_ready_low[1], stack_ready_low[2], stack_ready_low[3]));
 
-    // Fixed priority: stack 0 never waits, and each higher stack waits longer
-    if (stack_ready_low[0] != 0 || stack_ready_low[1] >= stack_ready_low[2]
-        || stack_ready_low[2] >= stack_ready_low[3]) begin
-      fail("ooo: contention not served lowest stack first");
-    end
+    // Slice 2 is won in turn from where the random phase left its pointer
+    counts = '{4, 4, 4, 4};
+    check_rotation(2, start, pointer, counts, "ooo contention");
     check_job_end(job, "ooo contention");
 
     // Stacks arrive one after another, highest first, so that every stack
@@ -215,6 +217,8 @@
     queue_random_job(job, counts, 7000, DATA_TYPICAL);
     wait_job_done(8000, "ooo C = 3");
     check_job_end(job, "ooo C = 3");
+
+    arbitration_rotation();
   endtask
 
   // Column block counts of 3 and 48, across the wrap of the count
@@ -1577,3 +1581,4 @@
   endtask
 
   `include "wse_tb_protocol.svh"
+  `include "wse_tb_arbitration.svh"
