// Memory stack model

`timescale 1ns/1ps

module wse_tb_stack #(
  parameter int STACK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic         rx_first,
  output logic [511:0] rx_data,
  input  logic [3:0]   crd_valid,
  input  logic [15:0]  crd_slot,
  input  logic         crd_init
);

  import wse_model_pkg::*;
  import wse_tb_pkg::*;
  import wse_tb_scoreboard_pkg::*;

  bit credit [SLICES][SLOTS];
  wse_tile current;
  int beat_index;
  int gap;
  int beat_gap;
  bench_random pacing;

  initial begin
    rx_valid = 0;
    rx_first = 0;
    rx_data = '0;
    current = null;
    beat_index = 0;
    gap = 0;
    beat_gap = 0;
    pacing = null;
    foreach (credit[s, k]) begin
      credit[s][k] = 0;
    end
  end

  // Choose a slot of the tile's slice whose credit the stack holds
  function automatic int choose_slot(wse_tile tile);
    int candidates [$];
    if (tile.forced_slot >= 0) begin
      return tile.forced_slot;
    end
    for (int k = STACK; k < SLOTS; k += STACKS) begin
      if (credit[tile.slice][k]) begin
        candidates.push_back(k);
      end
    end
    if (candidates.size() == 0) begin
      // Stale and credit-less tiles take any slot of this stack
      if (tile.stale || tile.ignore_credit) begin
        return STACK + STACKS * int'(pacing.below((STACK < 2) ? 4 : 3));
      end
      return -1;
    end
    return candidates[pacing.below(candidates.size())];
  endfunction

  // Whether the tile at the queue head may go now
  function automatic bit may_send(wse_tile tile);
    if (tile.stale) begin
      return 1;
    end
    if (tile.job != running_job || cycle < tile.not_before) begin
      return 0;
    end
    if (tile.ignore_credit) begin
      return 1;
    end
    if (tile.forced_slot >= 0) begin
      return credit[tile.slice][tile.forced_slot];
    end
    return choose_slot(tile) >= 0;
  endfunction

  always @(posedge clk) begin
    if (pacing == null) begin
      pacing = new(bench_seed * 64'd1000003 + 64'(STACK) * 64'd7919 + 64'd17);
    end

    // Drop the job's unsent tiles at an init grant, which ends the job
    if (core_reset_acted && crd_init === 1'b1 && crd_valid !== 4'h0) begin
      wse_tile kept [$];
      int depth;
      depth = 0;
      foreach (stack_queue[STACK][i]) begin
        if (stack_queue[STACK][i].stale) begin
          kept.push_back(stack_queue[STACK][i]);
        end else begin
          depth++;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (crd_valid[s] === 1'b1 && crd_slot[4*s +: 4] < SLOTS) begin
          grant_queue_depth[STACK][s][crd_slot[4*s +: 4]] = depth;
        end
      end
      dropped_at_grant[STACK] += depth;
      stack_queue[STACK] = kept;
    end

    // Take credits
    for (int s = 0; s < SLICES; s++) begin
      if (core_reset_acted && crd_valid[s] === 1'b1) begin
        int slot;
        slot = int'(crd_slot[4*s +: 4]);
        scoreboard.credit(STACK, s, slot, crd_init === 1'b1);
        if (slot < SLOTS) begin
          if (crd_init !== 1'b1 && credit[s][slot]) begin
            fail($sformatf("stack %0d got a credit of slice %0d slot %0d, which it still holds", STACK, s, slot));
          end
          credit[s][slot] = 1;
        end
      end
    end
    if (!rst_n) begin
      foreach (credit[s, k]) begin
        credit[s][k] = 0;
      end
    end

    // Count back-pressure while a beat waits
    if (rx_valid && rx_ready !== 1'b1) begin
      stack_ready_low[STACK]++;
    end

    // Advance past a beat the block has taken
    if (current != null && rx_valid && rx_ready === 1'b1) begin
      beat_index++;
      if (beat_index == current.cut_after) begin
        current.sent = (beat_index == BEATS_PER_TILE);
        current.sent_cycle = cycle;
        scoreboard.tile_sent(current);
        if (beat_index == BEATS_PER_TILE && stack_gap_percent > 0 && pacing.chance(stack_gap_percent)) begin
          gap = pacing.range(1, stack_gap_max);
        end
        current = null;
      end else if (current.gap_before[beat_index] > 0) begin
        beat_gap = current.gap_before[beat_index];
      end else if (stack_beat_gap_percent > 0 && pacing.chance(stack_beat_gap_percent)) begin
        beat_gap = pacing.range(1, 3);
      end
    end

    // Start the next tile
    if (current == null) begin
      if (gap > 0) begin
        gap--;
      end else if (stack_queue[STACK].size() > 0 && stack_queue[STACK][0].delay_before > 0) begin
        stack_queue[STACK][0].delay_before--;
      end else if (stack_queue[STACK].size() > 0 && may_send(stack_queue[STACK][0])) begin
        current = stack_queue[STACK].pop_front();
        current.stack = STACK;
        current.slot = choose_slot(current);
        if (!current.ignore_credit && !current.stale) begin
          credit[current.slice][current.slot] = 0;
        end
        beat_index = 0;
      end
    end

    // Drive the beat, or pause inside the tile
    if (beat_gap > 0) begin
      beat_gap--;
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
    end else if (current != null) begin
      rx_valid <= 1'b1;
      rx_first <= (beat_index == 0);
      rx_data <= current.beat(beat_index);
    end else begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_data <= '0;
    end
    stack_busy[STACK] = (current != null) || (stack_queue[STACK].size() > 0);
  end

endmodule
