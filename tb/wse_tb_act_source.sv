// Activation stream source

`timescale 1ns/1ps

module wse_tb_act_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tvalid,
  input  logic         tready,
  output logic [255:0] tdata,
  output logic         tlast
);

  import wse_tb_pkg::*;
  import wse_tb_scoreboard_pkg::*;

  logic [255:0] pending [$];
  bit pending_last;
  int accepted;
  bench_random pacing;
  int reset_cycles;

  initial begin
    tvalid = 0;
    tdata = '0;
    tlast = 0;
    pending_last = 0;
    accepted = 0;
    pacing = null;
    reset_cycles = 0;
  end

  // Queue a load, with tlast on its final beat if asked
  function automatic void queue_load(logic [255:0] beats [$], bit with_last);
    foreach (beats[i]) begin
      pending.push_back(beats[i]);
    end
    pending_last = with_last;
  endfunction

  // Stop offering beats
  function automatic void cancel();
    pending.delete();
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !tvalid;
  endfunction

  always @(posedge clk) begin
    bit taken;
    if (pacing == null) begin
      pacing = new(bench_seed * 64'd104729 + 64'd3);
    end
    reset_cycles = rst_n ? 0 : reset_cycles + 1;

    // Hold the load interlock
    if (core_reset_acted && rst_n && act_model.loaded && !act_model.release_pending && tready === 1'b1) begin
      fail("s_axis_act_tready high after the load ended and before a start or abort");
    end

    // Take the rest of a cut load without a stall
    if (core_reset_acted && rst_n && act_model.dropping && tready !== 1'b1) begin
      fail("s_axis_act_tready low while the rest of a load cut by an abort is taken");
    end

    // Record an accepted beat
    taken = tvalid && tready === 1'b1;
    if (taken) begin
      act_model.take_beat(tdata, tlast);
      accepted++;
      if (pending.size() > 0) begin
        void'(pending.pop_front());
      end
    end
    if (core_reset_acted && reset_cycles > CORE_RESET_GRACE && tready !== 1'b0) begin
      fail("s_axis_act_tready not low during the core reset");
    end

    // Offer the next beat, and keep a beat offered until it is taken
    if (pending.size() > 0 && ((tvalid && !taken) || !pacing.chance(act_gap_percent))) begin
      tvalid <= 1'b1;
      tdata <= pending[0];
      tlast <= pending_last && pending.size() == 1;
    end else begin
      tvalid <= 1'b0;
      tlast <= 1'b0;
    end
  end

endmodule
