// Testbench scoreboard

`timescale 1ns/1ps

package wse_tb_scoreboard_pkg;

  import wse_model_pkg::*;
  import wse_tb_pkg::*;

  // Contents and state of the two activation buffers
  class wse_act_model;
    logic [255:0] buffer [2][ACT_BEATS];
    bit known [2][ACT_BEATS];
    int active;
    bit loaded;
    bit active_valid;
    bit release_pending;
    int load_count;
    int overrun_beats;
    bit dropping;
    int dropped_beats;

    function new();
      active = 0;
      dropped_beats = 0;
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < ACT_BEATS; i++) begin
          buffer[b][i] = '0;
        end
      end
      reset();
    endfunction

    // Which buffer a reset leaves inactive is not specified, so forget both
    function void reset();
      loaded = 0;
      active_valid = 0;
      release_pending = 0;
      load_count = 0;
      overrun_beats = 0;
      dropping = 0;
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < ACT_BEATS; i++) begin
          known[b][i] = 0;
        end
      end
    endfunction

    // Record one accepted s_axis_act beat
    function void take_beat(logic [255:0] data, bit last);
      if (dropping) begin
        dropped_beats++;
        dropping = !last;
        return;
      end
      if (loaded) begin
        fail("s_axis_act beat accepted after the load had ended and before a start or abort");
      end
      if (load_count < ACT_BEATS) begin
        buffer[1 - active][load_count] = data;
        known[1 - active][load_count] = 1;
      end else begin
        overrun_beats++;
      end
      load_count++;
      if (last) begin
        loaded = 1;
        load_count = 0;
      end
    endfunction

    function bit loading();
      return load_count != 0;
    endfunction

    function void swap();
      active = 1 - active;
      active_valid = 1;
      loaded = 0;
    endfunction

    // A load in progress is cut, and its beats up to tlast are dropped. The
    // beats that reached the buffer before the abort landed are not known.
    function void abort();
      if (load_count != 0) begin
        dropping = 1;
        forget_inactive();
      end
      loaded = 0;
      load_count = 0;
    endfunction

    // A load that the block dropped whole
    function void discard();
      forget_inactive();
      loaded = 0;
      load_count = 0;
    endfunction

    function void forget_inactive();
      for (int i = 0; i < ACT_BEATS; i++) begin
        known[1 - active][i] = 0;
      end
    endfunction

    // Activations 128b to 128b+127 of the active buffer
    function logic [2047:0] column_block(int b);
      logic [2047:0] data;
      for (int i = 0; i < 8; i++) begin
        data[256*i +: 256] = buffer[active][8*b + i];
      end
      for (int i = 0; i < 8; i++) begin
        if (!known[active][8*b + i]) begin
          fail($sformatf("bench: column block %0d of the active buffer was never loaded", b));
          break;
        end
      end
      return data;
    endfunction
  endclass

  // One job: its column blocks and the tiles that the block must consume
  class wse_job;
    int id;
    int cblocks;
    logic [2047:0] column_block [64];
    wse_tile tiles [int];
    int tile_count [SLICES];

    function new(int job_id, int column_blocks, wse_act_model activations);
      id = job_id;
      cblocks = column_blocks;
      for (int s = 0; s < SLICES; s++) begin
        tile_count[s] = 0;
      end
      for (int b = 0; b < 64; b++) begin
        column_block[b] = '0;
        if (b < column_blocks) begin
          column_block[b] = activations.column_block(b);
        end
      end
    endfunction

    function void add(wse_tile tile);
      int key;
      key = tile.slice * 65536 + tile.sequence_number;
      if (tiles.exists(key)) begin
        fail($sformatf("bench: two tiles for slice %0d seq %0d", tile.slice, tile.sequence_number));
      end
      tiles[key] = tile;
      tile_count[tile.slice]++;
    endfunction

    function wse_tile find(int slice, int sequence_number);
      int key;
      key = slice * 65536 + sequence_number;
      if (tiles.exists(key)) begin
        return tiles[key];
      end
      return null;
    endfunction
  endclass

  // Results, slot releases and credit grants
  class wse_scoreboard;
    wse_job job;
    bit results_open;
    bit tracking;

    // Result checking
    int beat_index [SLICES];
    int next_row_block [SLICES];
    int packets [SLICES];
    bit packet_skip [SLICES];
    logic [31:0] expected [SLICES][ROWS];
    int expected_tag [SLICES];
    int result_beats;
    int results_nan;
    int results_saturated;
    int results_zero;

    // Slot releases
    wse_tile outstanding [SLICES][SLOTS];
    int next_release [SLICES];
    int releases [SLICES];
    longint release_cycles [$];
    longint slice_release_cycles [SLICES][$];
    int release_order [SLICES][$];
    bit credits_closed;
    bit abort_round;
    longint abort_reach_cycle;
    int normal_credits;
    int init_credits;

    // Credit grants
    bit granting [SLICES];
    bit restart_pending [SLICES];
    bit extra_round [SLICES];
    int grant_next [SLICES];
    longint last_grant_cycle [SLICES];

    function new();
      job = null;
      results_open = 0;
      tracking = 0;
      result_beats = 0;
      results_nan = 0;
      results_saturated = 0;
      results_zero = 0;
      normal_credits = 0;
      init_credits = 0;
      credits_closed = 1;
      abort_round = 0;
      abort_reach_cycle = -1;
      for (int s = 0; s < SLICES; s++) begin
        granting[s] = 0;
        restart_pending[s] = 0;
        extra_round[s] = 0;
        grant_next[s] = 0;
        last_grant_cycle[s] = -1;
      end
      clear_slices();
    endfunction

    function void clear_slices();
      for (int s = 0; s < SLICES; s++) begin
        beat_index[s] = 0;
        next_row_block[s] = 0;
        packets[s] = 0;
        packet_skip[s] = 0;
        next_release[s] = 0;
        releases[s] = 0;
        slice_release_cycles[s].delete();
        release_order[s].delete();
        for (int k = 0; k < SLOTS; k++) begin
          outstanding[s][k] = null;
        end
      end
      release_cycles.delete();
    endfunction

    // Job start accepted by the block
    function void start_job(wse_job started);
      for (int s = 0; s < SLICES; s++) begin
        if (beat_index[s] != 0) begin
          fail($sformatf("slice %0d packet cut short by a job start after beat %0d", s, beat_index[s] - 1));
        end
      end
      clear_slices();
      for (int s = 0; s < SLICES; s++) begin
        extra_round[s] = 0;
      end
      job = started;
      results_open = 1;
      tracking = 1;
      credits_closed = 0;
      abort_round = 0;
    endfunction

    // Core reset asserted: every slot, result and grant in flight is gone
    function void reset_asserted();
      clear_slices();
      results_open = 0;
      tracking = 0;
      credits_closed = 1;
      abort_round = 0;
      for (int s = 0; s < SLICES; s++) begin
        granting[s] = 0;
        restart_pending[s] = 0;
        extra_round[s] = 0;
      end
    endfunction

    function void reset_released();
      for (int s = 0; s < SLICES; s++) begin
        granting[s] = 1;
        restart_pending[s] = 0;
        extra_round[s] = 0;
        grant_next[s] = 0;
        last_grant_cycle[s] = -1;
      end
    endfunction

    // Abort written: grants may begin before the register port acknowledges.
    // A round still going on is cut short and a full round follows. Whether
    // the abort reached the block before, during or after that round cannot
    // be seen, so a round that ends whole may be followed by one more.
    function void abort_issued();
      tracking = 0;
      abort_round = 1;
      abort_reach_cycle = -1;
      for (int s = 0; s < SLICES; s++) begin
        if (granting[s]) begin
          restart_pending[s] = 1;
        end else begin
          granting[s] = 1;
          grant_next[s] = 0;
          last_grant_cycle[s] = -1;
        end
      end
    endfunction

    function void abort_acknowledged();
      credits_closed = 1;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < SLOTS; k++) begin
          outstanding[s][k] = null;
        end
      end
    endfunction

    function bit grants_done();
      for (int s = 0; s < SLICES; s++) begin
        if (granting[s]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // A stack has sent the last beat of a tile
    function void tile_sent(wse_tile tile);
      if (tile.stale || tile.expect_drop || !tracking || job == null || tile.job != job.id) begin
        return;
      end
      if (outstanding[tile.slice][tile.slot] != null) begin
        fail($sformatf("bench: %s sent into a slot that holds %s", tile.describe(),
                       outstanding[tile.slice][tile.slot].describe()));
      end
      outstanding[tile.slice][tile.slot] = tile;
    endfunction

    // A credit seen at a stack's credit port
    function void credit(int stack, int slice, int slot, bit init);
      if (slot >= SLOTS || slot % STACKS != stack) begin
        fail($sformatf("credit of slice %0d slot %0d on stack %0d, which does not own it", slice, slot, stack));
        return;
      end
      if (init) begin
        init_credits++;
        if (restart_pending[slice] && slot == 0 && grant_next[slice] > 0) begin
          restart_pending[slice] = 0;
          grant_next[slice] = 0;
        end
        if (!granting[slice] && extra_round[slice] && slot == 0) begin
          extra_round[slice] = 0;
          granting[slice] = 1;
          grant_next[slice] = 0;
        end
        if (!granting[slice]) begin
          fail($sformatf("init grant of slice %0d slot %0d outside a grant round", slice, slot));
        end else begin
          if (slot != grant_next[slice]) begin
            fail($sformatf("init grant of slice %0d slot %0d, expected slot %0d next", slice, slot, grant_next[slice]));
          end
          if (last_grant_cycle[slice] == cycle) begin
            fail($sformatf("two init grants of slice %0d in one cycle", slice));
          end
          grant_next[slice] = slot + 1;
          if (slot == SLOTS - 1) begin
            granting[slice] = 0;
            extra_round[slice] = restart_pending[slice];
            restart_pending[slice] = 0;
          end
        end
        last_grant_cycle[slice] = cycle;
        return;
      end

      normal_credits++;
      if (granting[slice] && grant_next[slice] > 0) begin
        fail($sformatf("credit of slice %0d slot %0d during the init grants", slice, slot));
      end
      if (credits_closed) begin
        fail($sformatf("credit of slice %0d slot %0d after a reset or an acknowledged abort", slice, slot));
        return;
      end
      if (abort_round && abort_reach_cycle >= 0 && cycle > abort_reach_cycle) begin
        fail($sformatf("credit of slice %0d slot %0d for a release after the abort write", slice, slot));
      end
      if (outstanding[slice][slot] == null) begin
        fail($sformatf("credit of slice %0d slot %0d, which holds no consumed tile", slice, slot));
        return;
      end
      begin
        wse_tile tile;
        tile = outstanding[slice][slot];
        if (tile.sequence_number != next_release[slice]) begin
          fail($sformatf("slice %0d released seq %0d (slot %0d) while seq %0d was next", slice,
                         tile.sequence_number, slot, next_release[slice]));
        end
        if (cycle < tile.sent_cycle + ROWS) begin
          fail($sformatf("credit of %s only %0d cycles after its last beat", tile.describe(),
                         cycle - tile.sent_cycle));
        end
        next_release[slice] = tile.sequence_number + 1;
        release_order[slice].push_back(tile.sequence_number);
        outstanding[slice][slot] = null;
      end
      releases[slice]++;
      release_cycles.push_back(cycle);
      slice_release_cycles[slice].push_back(cycle);
    endfunction

    // Row sums of one tile against its column block
    function void tile_sums(wse_tile tile, logic [2047:0] activations, output logic [31:0] sums [ROWS]);
      for (int r = 0; r < ROWS; r++) begin
        sums[r] = row_sum(tile.rows[r], tile.scales[r], activations);
      end
    endfunction

    // Expected results of the next row block of a slice
    function bit prepare_packet(int slice);
      int row_block;
      int first;
      logic [31:0] sums [ROWS];
      row_block = next_row_block[slice];
      first = row_block * job.cblocks;
      for (int k = 0; k < job.cblocks; k++) begin
        wse_tile tile;
        tile = job.find(slice, first + k);
        if (tile == null || !tile.sent) begin
          fail($sformatf("slice %0d sent a packet for row block %0d (seq %0d to %0d) before seq %0d was sent",
                         slice, row_block, first, first + job.cblocks - 1, first + k));
          return 0;
        end
      end
      for (int k = 0; k < job.cblocks; k++) begin
        wse_tile tile;
        int seq;
        seq = first + k;
        tile = job.find(slice, seq);
        tile_sums(tile, job.column_block[seq % job.cblocks], sums);
        for (int r = 0; r < ROWS; r++) begin
          expected[slice][r] = accumulate(expected[slice][r], sums[r], k == 0);
        end
      end
      expected_tag[slice] = job.find(slice, first).row_block;
      return 1;
    endfunction

    // One m_axis_res beat
    function void check_result_beat(int slice, int row_block, bit last, logic [255:0] data);
      int index;
      logic [255:0] want;
      result_beats++;
      if (!results_open || job == null) begin
        fail($sformatf("result beat of slice %0d while no job can produce one", slice));
        return;
      end
      index = beat_index[slice];
      if (index == 0) begin
        packet_skip[slice] = !prepare_packet(slice);
      end
      beat_index[slice] = (index + 1) % 4;
      if (index == 3) begin
        packets[slice]++;
        next_row_block[slice]++;
      end
      if (last != (index == 3)) begin
        fail($sformatf("slice %0d beat %0d of a packet has tlast %0d", slice, index, last));
      end
      if (packet_skip[slice]) begin
        return;
      end
      if (row_block != expected_tag[slice]) begin
        fail($sformatf("slice %0d packet %0d tuser %0d, expected %0d", slice, next_row_block[slice] - (index == 3),
                       row_block, expected_tag[slice]));
      end
      want = result_beat_model(slice, index);
      for (int i = 0; i < 8; i++) begin
        logic [31:0] value;
        value = want[32*i +: 32];
        results_nan += (value == FP32_QNAN);
        results_saturated += (value[30:0] == FP32_POS_MAX[30:0]);
        results_zero += (value == 0);
      end
      if (data !== want) begin
        for (int i = 0; i < 8; i++) begin
          if (data[32*i +: 32] !== want[32*i +: 32]) begin
            fail($sformatf("slice %0d row block %0d row %0d: got %08h, expected %08h", slice,
                           next_row_block[slice] - (index == 3), 8*index + i, data[32*i +: 32], want[32*i +: 32]));
          end
        end
      end
    endfunction

    function logic [255:0] result_beat_model(int slice, int index);
      logic [31:0] rows [ROWS];
      for (int r = 0; r < ROWS; r++) begin
        rows[r] = expected[slice][r];
      end
      return wse_model_pkg::result_beat(rows, index);
    endfunction

    // Progress of the current job
    function bit all_released();
      for (int s = 0; s < SLICES; s++) begin
        if (releases[s] != job.tile_count[s]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit all_packets();
      for (int s = 0; s < SLICES; s++) begin
        if (packets[s] != job.tile_count[s] / job.cblocks || beat_index[s] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit packets_whole();
      for (int s = 0; s < SLICES; s++) begin
        if (beat_index[s] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  wse_scoreboard scoreboard;
  wse_act_model act_model;

endpackage
