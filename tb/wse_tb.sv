// Tarim-WSE top-level testbench

`timescale 1ns/1ps

module wse_tb;

  import wse_model_pkg::*;
  import wse_tb_pkg::*;
  import wse_tb_scoreboard_pkg::*;

  localparam realtime REG_PERIOD = 4.0;
  localparam realtime REG_PHASE = 1.37;

  // Clocks and resets
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  realtime period;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.740;
    end
    clk = 0;
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Ports of the block
  logic         rx_valid [STACKS];
  logic         rx_ready [STACKS];
  logic         rx_first [STACKS];
  logic [511:0] rx_data [STACKS];
  logic [3:0]   crd_valid [STACKS];
  logic [15:0]  crd_slot [STACKS];
  logic         crd_init [STACKS];

  logic         act_tvalid;
  logic         act_tready;
  logic [255:0] act_tdata;
  logic         act_tlast;

  logic         res_tvalid;
  logic         res_tready;
  logic [255:0] res_tdata;
  logic         res_tlast;
  logic [1:0]   res_tid;
  logic [15:0]  res_tuser;

  logic         csr_req;
  logic         csr_we;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic [39:0]  scan_out;

  wse dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .d2d0_rx_valid     (rx_valid[0]),
    .d2d0_rx_ready     (rx_ready[0]),
    .d2d0_rx_first     (rx_first[0]),
    .d2d0_rx_data      (rx_data[0]),
    .d2d0_crd_valid    (crd_valid[0]),
    .d2d0_crd_slot     (crd_slot[0]),
    .d2d0_crd_init     (crd_init[0]),
    .d2d1_rx_valid     (rx_valid[1]),
    .d2d1_rx_ready     (rx_ready[1]),
    .d2d1_rx_first     (rx_first[1]),
    .d2d1_rx_data      (rx_data[1]),
    .d2d1_crd_valid    (crd_valid[1]),
    .d2d1_crd_slot     (crd_slot[1]),
    .d2d1_crd_init     (crd_init[1]),
    .d2d2_rx_valid     (rx_valid[2]),
    .d2d2_rx_ready     (rx_ready[2]),
    .d2d2_rx_first     (rx_first[2]),
    .d2d2_rx_data      (rx_data[2]),
    .d2d2_crd_valid    (crd_valid[2]),
    .d2d2_crd_slot     (crd_slot[2]),
    .d2d2_crd_init     (crd_init[2]),
    .d2d3_rx_valid     (rx_valid[3]),
    .d2d3_rx_ready     (rx_ready[3]),
    .d2d3_rx_first     (rx_first[3]),
    .d2d3_rx_data      (rx_data[3]),
    .d2d3_crd_valid    (crd_valid[3]),
    .d2d3_crd_slot     (crd_slot[3]),
    .d2d3_crd_init     (crd_init[3]),
    .s_axis_act_tvalid (act_tvalid),
    .s_axis_act_tready (act_tready),
    .s_axis_act_tdata  (act_tdata),
    .s_axis_act_tlast  (act_tlast),
    .m_axis_res_tvalid (res_tvalid),
    .m_axis_res_tready (res_tready),
    .m_axis_res_tdata  (res_tdata),
    .m_axis_res_tlast  (res_tlast),
    .m_axis_res_tid    (res_tid),
    .m_axis_res_tuser  (res_tuser),
    .csr_req           (csr_req),
    .csr_we            (csr_we),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .scan_en           (1'b0),
    .scan_in           (40'h0),
    .scan_out          (scan_out)
  );

  // Stacks, streams and the register port
  for (genvar p = 0; p < STACKS; p++) begin : g_stack
    wse_tb_stack #(.STACK(p)) u_stack (
      .clk       (clk),
      .rst_n     (rst_n),
      .rx_valid  (rx_valid[p]),
      .rx_ready  (rx_ready[p]),
      .rx_first  (rx_first[p]),
      .rx_data   (rx_data[p]),
      .crd_valid (crd_valid[p]),
      .crd_slot  (crd_slot[p]),
      .crd_init  (crd_init[p])
    );
  end

  wse_tb_act_source u_act (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (act_tvalid),
    .tready (act_tready),
    .tdata  (act_tdata),
    .tlast  (act_tlast)
  );

  wse_tb_result_sink u_result (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (res_tvalid),
    .tready (res_tready),
    .tdata  (res_tdata),
    .tlast  (res_tlast),
    .tid    (res_tid),
    .tuser  (res_tuser)
  );

  wse_tb_csr u_csr (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  // Core-side monitors
  int core_reset_cycles = 0;
  int reg_reset_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > CORE_RESET_GRACE) begin
      core_reset_acted = 1;
      for (int p = 0; p < STACKS; p++) begin
        if (rx_ready[p] !== 1'b0 || crd_valid[p] !== 4'h0) begin
          fail($sformatf("stack %0d ready or credit port not quiet during the core reset", p));
        end
      end
    end
    if (core_reset_acted) begin
      for (int p = 0; p < STACKS; p++) begin
        if ($isunknown({rx_ready[p], crd_valid[p], crd_init[p]})
            || (crd_valid[p] != 0 && $isunknown(crd_slot[p]))) begin
          fail($sformatf("stack %0d ready or credit port unknown after reset", p));
        end
      end
      if ($isunknown({act_tready, res_tvalid})) begin
        fail("stream handshake unknown after reset");
      end
    end
  end

  always @(posedge reg_clk) begin
    reg_reset_cycles = reg_rst_n ? 0 : reg_reset_cycles + 1;
    if (reg_reset_cycles > REG_RESET_GRACE) begin
      reg_reset_acted = 1;
    end
    if (reg_reset_acted && $isunknown(csr_ack)) begin
      fail("csr_ack unknown after the register reset");
    end
  end

  // Clock gates, judged only where the bench is built on the RTL
`ifdef WSE_TB_RTL
  wse_tb_gates u_gates (.clk(clk));
`else
  initial $display("clock gates: not checked, since this build does not define WSE_TB_RTL");
`endif

  // Register access
  int lanes = 128;

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    bit done;
    u_csr.access(write, address, data, read_data, done);
    if (!done) begin
      fail($sformatf("register access to 0x%02h did not complete", address));
    end
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    csr_access(1'b1, address, data, ignored);
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    csr_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] want, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h", what, address,
                     data, want, mask));
    end
  endtask

  function automatic logic [31:0] ctrl_word(bit start, bit abort, bit reuse, int cblocks);
    logic [31:0] word;
    word = '0;
    word[0] = start;
    word[1] = abort;
    word[2] = reuse;
    word[14:8] = cblocks[6:0];
    return word;
  endfunction

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_grants(input string what);
    int waited;
    waited = 0;
    while (!scoreboard.grants_done()) begin
      @(posedge clk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("%s: credit grants incomplete after 2000 cycles (next slots %0d %0d %0d %0d)", what,
                       scoreboard.grant_next[0], scoreboard.grant_next[1], scoreboard.grant_next[2],
                       scoreboard.grant_next[3]));
        return;
      end
    end
  endtask

  function automatic bit stacks_idle();
    for (int p = 0; p < STACKS; p++) begin
      if (stack_busy[p] || stack_queue[p].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_stacks_idle(input int limit, input string what);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!stacks_idle()) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: stacks still sending after %0d cycles (queues %0d %0d %0d %0d)", what, limit,
                       stack_queue[0].size(), stack_queue[1].size(), stack_queue[2].size(), stack_queue[3].size()));
        return;
      end
    end
  endtask

  // Resets, asserted at a random point of a clock cycle
  realtime core_reset_asserted;
  realtime core_reset_released;

  // The reset reaches the logic through a synchronizer, so credits, results
  // and activation beats stay legal for the first cycles of the reset.
  task automatic core_reset(input int cycles);
    #(period * stimulus_random.range(5, 95) / 100.0);
    rst_n = 0;
    core_reset_asserted = $realtime;
    u_act.cancel();
    running_job = -1;
    repeat (CORE_RESET_GRACE) @(posedge clk);
    scoreboard.reset_asserted();
    act_model.reset();
    repeat (cycles - CORE_RESET_GRACE) @(posedge clk);
    #(period * stimulus_random.range(5, 95) / 100.0);
    rst_n = 1;
    core_reset_released = $realtime;
    scoreboard.reset_released();
  endtask

  task automatic reg_reset(input int cycles);
    #(REG_PERIOD * stimulus_random.range(5, 95) / 100.0);
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #(REG_PERIOD * stimulus_random.range(5, 95) / 100.0);
    reg_rst_n = 1;
  endtask

  // Both resets at their minimum lengths, then an access in the first cycle
  task automatic both_resets();
    logic [31:0] data;
    bit done;
    fork
      core_reset(16);
      reg_reset(4);
    join
    u_csr.access(1'b0, ADDR_ID, 32'h0, data, done, 1'b1);
    if (!done || data[31:16] !== 16'h5753) begin
      fail($sformatf("ID read right after both resets gave %08h", data));
    end
    wait_grants("both resets");
  endtask

  // Activation loads
  function automatic void make_vector(input int beats, input data_style_t style, output logic [255:0] vector [$]);
    vector.delete();
    for (int i = 0; i < beats; i++) begin
      logic [255:0] beat;
      for (int k = 0; k < 16; k++) begin
        beat[16*k +: 16] = draw_activation(stimulus_random, style);
      end
      vector.push_back(beat);
    end
  endfunction

  task automatic wait_load(input string what);
    int waited;
    waited = 0;
    @(posedge clk);
    while (!u_act.idle()) begin
      @(posedge clk);
      waited++;
      if (waited == 4000) begin
        fail($sformatf("%s: activation load not taken after 4000 cycles", what));
        u_act.cancel();
        return;
      end
    end
  endtask

  task automatic load_vector(input int beats, input data_style_t style);
    logic [255:0] vector [$];
    make_vector(beats, style, vector);
    u_act.queue_load(vector, 1'b1);
    wait_load("load");
  endtask

  // Jobs
  int job_counter = 0;

  // Poll STATUS until the slices, the result path and the grants are idle
  task automatic wait_block_idle(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      csr_read(ADDR_STATUS, status);
      if ((status & 32'h0000_1F18) == 32'h0000_1F00) begin
        return;
      end
    end
    fail($sformatf("%s: block not idle, STATUS %08h", what, status));
  endtask

  task automatic start_job(input int cblocks, input bit reuse, output wse_job job, input bit wait_idle = 1);
    if (wait_idle) begin
      wait_block_idle("start");
    end
    act_model.release_pending = !reuse;
    csr_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, reuse, cblocks));
    if (!reuse) begin
      act_model.swap();
    end
    act_model.release_pending = 0;
    job_counter++;
    job = new(job_counter, cblocks, act_model);
    scoreboard.start_job(job);
    expect_register(ADDR_STATUS, 32'h007F_0005, {9'h0, 7'(cblocks), 16'h0005}, "status after start");
    expect_register(ADDR_ERR_JOB, 32'h0000_0010, 32'h0, "start refused");
    running_job = job.id;
    note($sformatf("job %0d started, C = %0d%s", job.id, cblocks, reuse ? ", reusing the active buffer" : ""));
  endtask

  task automatic expect_start_refused(input int cblocks, input bit reuse, input string what);
    csr_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, reuse, cblocks));
    expect_register(ADDR_ERR_JOB, 32'h0000_0010, 32'h0000_0010, what);
    csr_write(ADDR_ERR_JOB, 32'h0000_0010);
    expect_register(ADDR_ERR_JOB, 32'h0000_0010, 32'h0, {what, ", after clearing"});
  endtask

  function automatic wse_tile make_tile(wse_job job, int slice, int sequence_number, int row_block_base,
                                        data_style_t style);
    wse_tile tile;
    tile = new(job.id, slice, row_block_base + sequence_number / job.cblocks, sequence_number,
               stimulus_random, style);
    return tile;
  endfunction

  // Queue tiles in one random global order, each on a random stack
  task automatic queue_random_job(input wse_job job, input int counts [SLICES], input int row_block_base,
                                  input data_style_t style);
    int next [SLICES];
    int remaining;
    remaining = 0;
    for (int s = 0; s < SLICES; s++) begin
      next[s] = 0;
      remaining += counts[s];
    end
    while (remaining > 0) begin
      int pick;
      int slice;
      wse_tile tile;
      pick = stimulus_random.below(remaining);
      slice = 0;
      while (pick >= counts[slice] - next[slice]) begin
        pick -= counts[slice] - next[slice];
        slice++;
      end
      tile = make_tile(job, slice, next[slice], row_block_base, style);
      next[slice]++;
      remaining--;
      job.add(tile);
      stack_queue[stimulus_random.below(STACKS)].push_back(tile);
    end
  endtask

  task automatic wait_job_done(input int limit, input string what);
    int waited;
    waited = 0;
    limit = limit * (128 / lanes);
    @(posedge clk);
    while (!(stacks_idle() && scoreboard.all_released() && scoreboard.all_packets())) begin
      @(posedge clk);
      waited++;
      if (waited % 2000 == 0) begin
        note($sformatf("%s: released %0d %0d %0d %0d of %0d %0d %0d %0d tiles, %0d result beats", what,
                       scoreboard.releases[0], scoreboard.releases[1], scoreboard.releases[2],
                       scoreboard.releases[3], scoreboard.job.tile_count[0], scoreboard.job.tile_count[1],
                       scoreboard.job.tile_count[2], scoreboard.job.tile_count[3], scoreboard.result_beats));
      end
      if (waited == limit) begin
        fail($sformatf("%s: job %0d not done after %0d cycles (released %0d %0d %0d %0d, packets %0d %0d %0d %0d)",
                       what, scoreboard.job.id, limit, scoreboard.releases[0], scoreboard.releases[1],
                       scoreboard.releases[2], scoreboard.releases[3], scoreboard.packets[0],
                       scoreboard.packets[1], scoreboard.packets[2], scoreboard.packets[3]));
        for (int p = 0; p < STACKS; p++) begin
          if (stack_queue[p].size() > 0) begin
            note($sformatf("stack %0d holds %0d tiles, next %s", p, stack_queue[p].size(),
                           stack_queue[p][0].describe()));
          end
        end
        return;
      end
    end
  endtask

  // Registers after a job that ran to its end
  task automatic check_job_end(input wse_job job, input string what);
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, 32'h0, {what, ": ERR_TILE"});
    expect_register(ADDR_ERR_JOB, 32'hFFFF_FFFF, 32'h0, {what, ": ERR_JOB"});
    for (int s = 0; s < SLICES; s++) begin
      expect_register(ADDR_HEAD0 + 8'(4 * s), 32'h0000_FFFF, 32'(job.tile_count[s]),
                      $sformatf("%s: HEAD%0d", what, s));
    end
    expect_register(ADDR_STATUS, 32'h007F_1F19, {9'h0, 7'(job.cblocks), 16'h1F01}, {what, ": STATUS"});
  endtask

  // Abort, and wait for the grants that follow. The vector unit stops first
  // unless it is to stream on across the write.
  task automatic abort_job(input string what, input bit keep_stream = 0);
    bit pending;
    if (!keep_stream && !u_act.idle()) begin
      u_act.cancel();
      wait_cycles(2);
    end
    scoreboard.abort_issued();
    pending = act_model.release_pending;
    act_model.release_pending = 1;

    // Stop new tiles first, or one could spend a credit that the abort grants again
    running_job = -1;
    flush_queues();

    // Credits of releases after the write has reached the core are errors
    fork
      csr_write(ADDR_CTRL, ctrl_word(1'b0, 1'b1, 1'b0, 0));
      begin
        while (csr_req !== 1'b1) begin
          @(posedge clk);
        end
        scoreboard.abort_reach_cycle = cycle + WRITE_REACH;

        // Cut a load in progress before the abort can land, so that every
        // beat taken from here on belongs to the dropped part
        if (keep_stream) begin
          @(negedge clk);
          act_model.abort();
        end
      end
    join
    scoreboard.abort_acknowledged();
    if (!keep_stream) begin
      act_model.abort();
    end
    act_model.release_pending = pending;
    wait_grants(what);
    wait_cycles(4);
    expect_register(ADDR_STATUS, 32'h0000_0F19, 32'h0000_0F00, {what, ": STATUS after the abort"});
    note($sformatf("%s: aborted", what));
  endtask

  // Drop every queued tile but the stale ones
  function automatic void flush_queues();
    for (int p = 0; p < STACKS; p++) begin
      wse_tile kept [$];
      for (int i = 0; i < stack_queue[p].size(); i++) begin
        if (stack_queue[p][i].stale) begin
          kept.push_back(stack_queue[p][i]);
        end
      end
      stack_queue[p] = kept;
    end
  endfunction

  // Tiles of an old job that reach the block while no job runs
  task automatic send_stale_tiles(input int count, input string what);
    logic [31:0] previous;
    wait_stacks_idle(2000, what);
    csr_read(ADDR_DISCARDS, previous);
    for (int i = 0; i < count; i++) begin
      wse_tile tile;
      tile = new(-1, stimulus_random.below(SLICES), 0, stimulus_random.below(8), stimulus_random, DATA_TYPICAL);
      tile.stale = 1;
      stack_queue[stimulus_random.below(STACKS)].push_back(tile);
    end
    wait_stacks_idle(2000, what);
    wait_cycles(20);
    expect_register(ADDR_DISCARDS, 32'h0000_FFFF, previous + 32'(count), {what, ": DISCARDS"});
    expect_register(ADDR_ERR_TILE, 32'hFFFF_FFFF, 32'h0, {what, ": ERR_TILE after stale tiles"});
  endtask

  // Figures
  function automatic real cycles_per_tile();
    int total;
    total = scoreboard.release_cycles.size();
    if (total < 8) begin
      fail("too few releases for the throughput figure");
      return 0.0;
    end
    return real'(scoreboard.release_cycles[3 * total / 4 - 1] - scoreboard.release_cycles[total / 4 - 1])
           / (real'(total) / 2.0);
  endfunction

  // Runs
  `include "wse_tb_runs.svh"

  // Model check against exact rational arithmetic
  logic [95:0] fp32_vectors [0:8191];

  task automatic check_model();
    int count;
    int wrong;
    for (int i = 0; i < 8192; i++) begin
      fp32_vectors[i] = '1;
    end
    $readmemh("tests/cases/fp32_add_rtz.hex", fp32_vectors);
    count = 0;
    wrong = 0;
    for (int i = 0; i < 8192; i++) begin
      logic [31:0] sum;
      if (fp32_vectors[i] === '1) begin
        break;
      end
      count++;
      sum = fp32_add(fp32_vectors[i][95:64], fp32_vectors[i][63:32]);
      if (sum !== fp32_vectors[i][31:0]) begin
        wrong++;
        if (wrong <= 5) begin
          fail($sformatf("model: %08h + %08h gave %08h, expected %08h", fp32_vectors[i][95:64],
                         fp32_vectors[i][63:32], sum, fp32_vectors[i][31:0]));
        end
      end
    end
    if (count < 1000) begin
      fail($sformatf("model: only %0d FP32 vectors read from tests/cases/fp32_add_rtz.hex", count));
    end
    $display("model: %0d FP32 addition vectors, %0d wrong", count, wrong);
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
      $display("BENCH FAIL: %0d errors in run %s", error_count, run_name);
    end
    $finish;
  endtask

  initial begin
    int seed;
    rst_n = 0;
    reg_rst_n = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    bench_seed = 64'(seed);
    stimulus_random = new(64'(seed) * 64'd2654435761 + 64'd11);
    scoreboard = new();
    act_model = new();
    $display("run %s, seed %0d, clk period %0.4f ns", run_name, seed, period);
    check_model();
    power_on();
    run_selected(run_name);
    wait_cycles(20);
    end_checks();
    finish_run();
  end

  // Stop a run that hangs, allowing for slices with fewer lanes
  initial begin
    int limit;
    #1;
    limit = run_limit(run_name);
    while (cycle < longint'(limit) * (128 / lanes)) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: run %s still going after %0d cycles", run_name, cycle));
    finish_run();
  end

endmodule

`ifdef WSE_TB_RTL
`include "wse_tb_gates.svh"
`endif
