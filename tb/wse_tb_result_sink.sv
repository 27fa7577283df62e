// Result stream sink

`timescale 1ns/1ps

module wse_tb_result_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic         tlast,
  input  logic [1:0]   tid,
  input  logic [15:0]  tuser
);

  import wse_tb_pkg::*;
  import wse_tb_scoreboard_pkg::*;

  bench_random pacing;
  bit waiting;
  logic [255:0] held_data;
  logic held_last;
  logic [1:0] held_id;
  logic [15:0] held_user;
  int reset_cycles;
  longint beats;

  initial begin
    tready = 0;
    pacing = null;
    waiting = 0;
    reset_cycles = 0;
    beats = 0;
  end

  always @(posedge clk) begin
    if (pacing == null) begin
      pacing = new(bench_seed * 64'd15485863 + 64'd5);
    end
    reset_cycles = rst_n ? 0 : reset_cycles + 1;

    // Check the beat the block offers
    if (core_reset_acted) begin
      if (reset_cycles > CORE_RESET_GRACE && tvalid !== 1'b0) begin
        fail("m_axis_res_tvalid not low during the core reset");
      end
      if (tvalid === 1'b1 && $isunknown({tdata, tlast, tid, tuser})) begin
        fail("m_axis_res beat with unknown bits");
      end
      if (waiting && rst_n) begin
        if (tvalid !== 1'b1) begin
          fail("m_axis_res_tvalid fell before the beat was taken");
        end else if (tdata !== held_data || tlast !== held_last || tid !== held_id || tuser !== held_user) begin
          fail("m_axis_res beat changed before it was taken");
        end
      end

      // Take the beat
      if (tvalid === 1'b1 && tready) begin
        beats++;
        scoreboard.check_result_beat(int'(tid), int'(tuser), tlast, tdata);
      end
    end
    waiting = core_reset_acted && rst_n && tvalid === 1'b1 && !tready;
    held_data = tdata;
    held_last = tlast;
    held_id = tid;
    held_user = tuser;

    // Drive back-pressure
    tready <= core_reset_acted && !result_hold_low
              && (result_ready_percent >= 100 || pacing.chance(result_ready_percent));
  end

endmodule
