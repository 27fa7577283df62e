// Unit test of the top level with slice stubs

`timescale 1ps/1ps

module wse_top_tb;

  import wse_top_tb_pkg::*;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  always #370 clk = !clk;
  always #2000 reg_clk = !reg_clk;

  // Ports
  logic [3:0]        rx_valid;
  logic [3:0]        rx_ready;
  logic [3:0]        rx_first;
  logic [3:0][511:0] rx_data;
  logic [3:0][3:0]   crd_valid;
  logic [3:0][15:0]  crd_slot;
  logic [3:0]        crd_init;
  logic              act_tvalid = 0;
  logic              act_tready;
  logic [255:0]      act_tdata = '0;
  logic              act_tlast = 0;
  logic              res_tvalid;
  logic              res_tready = 0;
  logic [255:0]      res_tdata;
  logic              res_tlast;
  logic [1:0]        res_tid;
  logic [15:0]       res_tuser;
  logic              csr_req = 0;
  logic              csr_we = 0;
  logic [7:0]        csr_addr = 0;
  logic [31:0]       csr_wdata = 0;
  logic              csr_ack;
  logic [31:0]       csr_rdata;
  logic [39:0]       scan_out;

  int errors;
  int passes;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  wse u_dut (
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
    .scan_in           (40'd0),
    .scan_out          (scan_out)
  );

  // Stacks
  wse_stack_model #(.STACK(0)) u_stack0 (clk, rx_valid[0], rx_ready[0], rx_first[0], rx_data[0], crd_valid[0], crd_slot[0], crd_init[0]);
  wse_stack_model #(.STACK(1)) u_stack1 (clk, rx_valid[1], rx_ready[1], rx_first[1], rx_data[1], crd_valid[1], crd_slot[1], crd_init[1]);
  wse_stack_model #(.STACK(2)) u_stack2 (clk, rx_valid[2], rx_ready[2], rx_first[2], rx_data[2], crd_valid[2], crd_slot[2], crd_init[2]);
  wse_stack_model #(.STACK(3)) u_stack3 (clk, rx_valid[3], rx_ready[3], rx_first[3], rx_data[3], crd_valid[3], crd_slot[3], crd_init[3]);

  // Check a condition and count the failure
  task automatic check(bit condition, string message);
    if (condition) begin
      passes++;
    end else begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Register access on reg_clk
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    @(posedge reg_clk);
    csr_req   <= 1;
    csr_we    <= write;
    csr_addr  <= address;
    csr_wdata <= data;
    do @(posedge reg_clk); while (!csr_ack);
    value = csr_rdata;
    csr_req <= 0;
    do @(posedge reg_clk); while (csr_ack);
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1, address, data, unused);
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] value);
    csr_access(0, address, 32'd0, value);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Output stream checker with random back-pressure
  int  res_ready_percent = 70;
  int  result_beats;
  int  result_packets;
  int  result_lane [4];

  always @(posedge clk) begin
    res_tready <= ($urandom_range(99) < res_ready_percent);
    if (res_tvalid && res_tready) begin
      int s;
      s = int'(res_tid);
      result_beats++;
      for (int m = 0; m < 4; m++) begin
        if (sent_results[s].size() == 0) begin
          $error("result beat for slice %0d with nothing sent", s);
          errors++;
        end else begin
          logic [63:0] expected;
          logic [15:0] block;
          expected = sent_results[s].pop_front();
          block    = sent_row_blocks[s].pop_front();
          if (res_tdata[64*m +: 64] != expected || res_tuser != block) begin
            $error("result slice %0d lane %0d: %h user %h, expected %h user %h", s, m, res_tdata[64*m +: 64], res_tuser, expected, block);
            errors++;
          end
        end
      end
      if (res_tlast != (result_lane[s] == 3)) begin
        $error("result slice %0d: tlast %0d on beat %0d", s, res_tlast, result_lane[s]);
        errors++;
      end
      if (res_tlast) begin
        result_packets++;
      end
      result_lane[s] = (result_lane[s] + 1) % 4;
    end
  end

  // Ports that must stay low in reset, once it has reached them
  int reset_cycles;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 4) begin
      if (rx_ready !== 4'd0 || act_tready !== 1'b0 || res_tvalid !== 1'b0 || crd_valid !== '0) begin
        $error("a port accepts or sends in reset");
        errors++;
      end
    end
  end

  // Load an activation vector of the given length
  task automatic load_activations(int beats, int generation, bit with_gaps);
    int i;
    i = 0;
    while (i < beats) begin
      @(posedge clk);
      if (act_tvalid && act_tready) begin
        i++;
      end
      if (i < beats && (!with_gaps || $urandom_range(3) != 0)) begin
        act_tvalid <= 1;
        for (int k = 0; k < 16; k++) begin
          act_tdata[16*k +: 16] <= activation(16 * i + k, generation);
        end
        act_tlast <= i == beats - 1;
      end else begin
        act_tvalid <= 0;
        act_tlast  <= 0;
      end
    end
    act_tvalid <= 0;
    act_tlast  <= 0;
  endtask

  function automatic int stack_credits(int p);
    int total;
    total = 0;
    case (p)
      0: for (int s = 0; s < 4; s++) total += $countones(u_stack0.credit[s]);
      1: for (int s = 0; s < 4; s++) total += $countones(u_stack1.credit[s]);
      2: for (int s = 0; s < 4; s++) total += $countones(u_stack2.credit[s]);
      default: for (int s = 0; s < 4; s++) total += $countones(u_stack3.credit[s]);
    endcase
    return total;
  endfunction

  task automatic add_tile(int p, int slice, logic [15:0] row_block, logic [15:0] sequence_number);
    case (p)
      0: u_stack0.add_tile(slice, row_block, sequence_number);
      1: u_stack1.add_tile(slice, row_block, sequence_number);
      2: u_stack2.add_tile(slice, row_block, sequence_number);
      default: u_stack3.add_tile(slice, row_block, sequence_number);
    endcase
  endtask

  function automatic int queued_tiles();
    return u_stack0.tiles.size() + u_stack1.tiles.size() + u_stack2.tiles.size() + u_stack3.tiles.size()
         + int'(u_stack0.sending) + int'(u_stack1.sending) + int'(u_stack2.sending) + int'(u_stack3.sending);
  endfunction

  function automatic int tiles_received();
    return u_dut.u_slice0.tiles_received + u_dut.u_slice1.tiles_received + u_dut.u_slice2.tiles_received + u_dut.u_slice3.tiles_received;
  endfunction

  // Credits returned with crd_init low for releases after an abort
  int abort_cycle;
  int late_returns;
  bit watch_returns;

  int open_at_abort;
  bit stop_stacks_on_abort;
  bit aborting_seen;

  always @(posedge clk) begin
    if (u_dut.aborting) begin
      aborting_seen <= 1;
    end
    if (u_dut.u_regs.job_abort) begin
      abort_cycle   <= cycle;
      watch_returns <= 1;
      if (stop_stacks_on_abort) begin
        u_stack0.hold_off = 1;
        u_stack1.hold_off = 1;
        u_stack2.hold_off = 1;
        u_stack3.hold_off = 1;
      end
      open_at_abort <= int'(u_dut.g_rx[0].u_rx.tile_open & u_dut.g_rx[0].u_rx.tile_forward)
                     + int'(u_dut.g_rx[1].u_rx.tile_open & u_dut.g_rx[1].u_rx.tile_forward)
                     + int'(u_dut.g_rx[2].u_rx.tile_open & u_dut.g_rx[2].u_rx.tile_forward)
                     + int'(u_dut.g_rx[3].u_rx.tile_open & u_dut.g_rx[3].u_rx.tile_forward);
    end
    if (crd_init != 4'd0) begin
      watch_returns <= 0;
    end
    if (watch_returns && cycle > abort_cycle + 3) begin
      for (int p = 0; p < 4; p++) begin
        if (crd_valid[p] != 4'd0 && !crd_init[p]) begin
          late_returns++;
        end
      end
    end
  end

  // Test sequence
  logic [31:0] value;
  int sequence_counter [4];
  int start_cycle;

  initial begin
    $display("top unit test: reset");
    rst_n     = 0;
    reg_rst_n = 0;
    wait_cycles(20);
    rst_n     = 1;
    reg_rst_n = 1;

    // Grants after reset
    wait_cycles(30);
    $display("top unit test: grants after reset");
    check(stack_credits(0) == 16 && stack_credits(1) == 16 && stack_credits(2) == 12 && stack_credits(3) == 12,
          $sformatf("grant counts %0d %0d %0d %0d", stack_credits(0), stack_credits(1), stack_credits(2), stack_credits(3)));
    check(u_stack0.init_cycles.size() == 4 && u_stack2.init_cycles.size() == 3, "grant cycles per stack");
    check(u_stack1.init_cycles[0] == u_stack0.init_cycles[0] + 1 && u_stack0.init_cycles[1] == u_stack0.init_cycles[0] + 4,
          "one slot of each slice per cycle, in order");

    $display("top unit test: identity and status");
    csr_read(8'h00, value);
    check(value == 32'h5753_8001, $sformatf("ID reads %h", value));
    csr_read(8'h08, value);
    check(value == 32'h0000_1F00, $sformatf("STATUS after reset reads %h", value));
    csr_read(8'h04, value);
    check(value == 32'd0, "CTRL reads 0");
    csr_read(8'h40, value);
    check(value == 32'd0, "unmapped address reads 0");

    // Tiles before a job are discarded and counted
    $display("top unit test: discards before a job");
    add_tile(0, 1, 0, 0);
    add_tile(1, 2, 0, 0);
    add_tile(1, 3, 0, 1);
    wait_cycles(150);
    csr_read(8'h14, value);
    check(value == 32'd3, $sformatf("DISCARDS reads %0d", value));
    check(tiles_received() == 0, "no tile reaches a slice before a job");

    // Refused start: no load yet
    $display("top unit test: refused start");
    csr_write(8'h04, 32'h0000_0301);
    csr_read(8'h10, value);
    check(value == 32'h10, $sformatf("ERR_JOB after a refused start reads %h", value));
    csr_write(8'h10, 32'h10);
    csr_read(8'h10, value);
    check(value == 32'h0, "ERR_JOB clears");

    // Abort re-grants every credit
    $display("top unit test: abort with no job");
    csr_write(8'h04, 32'h2);
    csr_read(8'h08, value);
    check(value[3] == 1'b1 || value[4] == 1'b1 || stack_credits(0) == 16, $sformatf("STATUS during abort %h", value));
    wait_cycles(60);
    csr_read(8'h08, value);
    check(value[3] == 0 && value[4] == 0, $sformatf("STATUS after abort %h", value));
    check(stack_credits(0) == 16 && stack_credits(1) == 16, "credits after abort");

    // Load activations
    $display("top unit test: activation load");
    active_generation = 1;
    load_activations(512, 1, 1);
    wait_cycles(3);
    check(act_tready == 0, "tready falls after tlast");
    csr_read(8'h08, value);
    check(value[1] == 1 && value[2] == 0, $sformatf("STATUS after load %h", value));

    // Start with C = 3
    $display("top unit test: job start, C = 3");
    csr_write(8'h04, 32'h0000_0301);
    csr_read(8'h08, value);
    check(value[0] == 1 && value[1] == 0 && value[2] == 1 && value[22:16] == 7'd3, $sformatf("STATUS after start %h", value));
    csr_read(8'h14, value);
    check(value == 32'd0, "DISCARDS cleared by the start");
    wait_cycles(5);
    check(act_tready == 1, "tready rises after the swap");

    // Sustained traffic: stack p sends its k-th tile to slice (p + k) mod 4
    $display("top unit test: sustained traffic from four stacks");
    for (int k = 0; k < 32; k++) begin
      for (int p = 0; p < 4; p++) begin
        int s;
        s = (p + k) % 4;
        add_tile(p, s, 16'(sequence_counter[s] / 3), 16'(sequence_counter[s]));
        sequence_counter[s]++;
      end
    end
    wait_cycles(60);
    u_stack0.measure_stalls = 1;
    u_stack1.measure_stalls = 1;
    u_stack2.measure_stalls = 1;
    u_stack3.measure_stalls = 1;
    start_cycle = cycle;
    wait (queued_tiles() == 0);
    $display("top unit test: %0d cycles for the last 120 tiles", cycle - start_cycle);
    u_stack0.measure_stalls = 0;
    u_stack1.measure_stalls = 0;
    u_stack2.measure_stalls = 0;
    u_stack3.measure_stalls = 0;
    check(u_stack0.stall_cycles + u_stack1.stall_cycles + u_stack2.stall_cycles + u_stack3.stall_cycles == 0,
          $sformatf("ready stalls in uncontended traffic: %0d %0d %0d %0d", u_stack0.stall_cycles, u_stack1.stall_cycles,
                    u_stack2.stall_cycles, u_stack3.stall_cycles));
    wait_cycles(200);
    check(tiles_received() == 128, $sformatf("tiles received %0d", tiles_received()));

    // Latencies
    begin
      int lowest;
      int highest;
      lowest  = 1000;
      highest = 0;
      foreach (slice_cycle[key]) begin
        int latency;
        latency = slice_cycle[key] - pin_cycle[key];
        lowest  = latency < lowest ? latency : lowest;
        highest = latency > highest ? latency : highest;
      end
      $display("top unit test: beat 0 taken at the pin to slice input register: %0d to %0d edges", lowest, highest);
      check(lowest == 3 && highest == 3, "pin to slice latency");
    end

    // Contention: two stacks for one slice
    $display("top unit test: two stacks for one slice");
    add_tile(0, 1, 16'(sequence_counter[1] / 3), 16'(sequence_counter[1]));
    sequence_counter[1]++;
    add_tile(2, 1, 16'(sequence_counter[1] / 3), 16'(sequence_counter[1]));
    sequence_counter[1]++;
    add_tile(0, 1, 16'(sequence_counter[1] / 3), 16'(sequence_counter[1]));
    sequence_counter[1]++;
    add_tile(2, 1, 16'(sequence_counter[1] / 3), 16'(sequence_counter[1]));
    sequence_counter[1]++;
    u_stack2.measure_stalls = 1;
    wait (queued_tiles() == 0);
    wait_cycles(200);
    check(u_stack2.stall_cycles > 0, "stack 2 waits for slice 1");
    check(tiles_received() == 132, $sformatf("tiles received after contention %0d", tiles_received()));

    // Tile errors
    $display("top unit test: tile errors");
    u_stack1.add_special(0, 14, 36, 0);
    u_stack2.add_special(0, 1, 36, 0);
    u_stack3.add_special(2, 3, 20, 1);
    u_stack3.add_tile(2, 16'(sequence_counter[2] / 3), 16'(sequence_counter[2]));
    sequence_counter[2]++;
    u_stack0.add_special(3, 0, 1, 1);
    u_stack0.add_special(3, 4, 2, 1);
    u_stack0.add_tile(3, 16'(sequence_counter[3] / 3), 16'(sequence_counter[3]));
    sequence_counter[3]++;
    wait (queued_tiles() == 0);
    wait_cycles(100);
    csr_read(8'h0C, value);
    check(value == 32'h0000_0942, $sformatf("ERR_TILE reads %h", value));
    check(u_dut.u_slice2.tiles_cut == 1, "the short tile is cut at slice 2");
    check(u_dut.u_slice3.tiles_cut == 2, "two short tiles are cut at slice 3");
    check(tiles_received() == 134, $sformatf("tiles received after the errors %0d", tiles_received()));
    csr_write(8'h0C, 32'h0000_0040);
    csr_read(8'h0C, value);
    check(value == 32'h0000_0902, $sformatf("ERR_TILE after clearing one bit reads %h", value));
    csr_write(8'h0C, 32'h00FF_FFFF);

    // Results drain
    wait_cycles(400);
    check(result_beats == 4 * tiles_received(), $sformatf("result beats %0d for %0d tiles", result_beats, tiles_received()));
    for (int s = 0; s < 4; s++) begin
      check(sent_results[s].size() == 0, $sformatf("slice %0d has %0d result beats not seen at the port", s, sent_results[s].size()));
    end
    csr_read(8'h08, value);
    check(value[12] == 1 && value[11:8] == 4'hF, $sformatf("STATUS idle %h", value));


    // Release to credit at the pin
    $display("top unit test: credit loop");
    add_tile(0, 0, 16'(sequence_counter[0] / 3), 16'(sequence_counter[0]));
    sequence_counter[0]++;
    wait (queued_tiles() == 0);
    wait_cycles(120);
    begin
      int latency;
      latency = u_stack0.return_cycles[u_stack0.return_cycles.size() - 1] - u_dut.u_slice0.release_cycle[u_dut.u_slice0.release_cycle.size() - 1];
      $display("top unit test: release register to the stack sampling the credit pin: %0d edges", latency);
      check(latency == 3, "release to credit latency");
    end

    // Activation rate and back-pressure
    $display("top unit test: activation stream");
    begin
      int beats_before;
      beats_before = u_dut.u_slice0.activation_beats;
      wait_cycles(200);
      $display("top unit test: %0d activation beats to slice 0 in 200 cycles", u_dut.u_slice0.activation_beats - beats_before);
      check(u_dut.u_slice0.activation_beats - beats_before == 200, "one activation beat per cycle");
      u_dut.u_slice2.consume_activations = 0;
      wait_cycles(100);
      beats_before = u_dut.u_slice2.activation_beats;
      wait_cycles(50);
      check(u_dut.u_slice2.activation_beats == beats_before, "stream stops without credits");
      u_dut.u_slice2.consume_activations = 1;
      wait_cycles(100);
      check(u_dut.u_slice2.activation_beats > beats_before + 90, "stream resumes");
    end

    // Output back-pressure
    $display("top unit test: result back-pressure");
    res_ready_percent = 10;
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++) begin
        int s;
        s = (p + k) % 4;
        add_tile(p, s, 16'(sequence_counter[s] / 3), 16'(sequence_counter[s]));
        sequence_counter[s]++;
      end
    end
    wait (queued_tiles() == 0);
    wait_cycles(600);
    res_ready_percent = 70;
    wait_cycles(300);
    for (int s = 0; s < 4; s++) begin
      check(sent_results[s].size() == 0, $sformatf("slice %0d results left after back-pressure", s));
    end

    // Abort in the middle of traffic
    $display("top unit test: abort mid-traffic");
    begin
      int cuts_before;
      cuts_before = u_dut.u_slice0.tiles_cut + u_dut.u_slice1.tiles_cut + u_dut.u_slice2.tiles_cut + u_dut.u_slice3.tiles_cut;
      u_stack2.hold_off = 1;
      u_stack3.hold_off = 1;
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < 4; p++) begin
          int s;
          s = (p + k) % 4;
          add_tile(p, s, 16'(sequence_counter[s] / 3), 16'(sequence_counter[s]));
          sequence_counter[s]++;
        end
      end
      wait_cycles(18);
      u_stack2.hold_off = 0;
      u_stack3.hold_off = 0;
      wait_cycles(100);
      stop_stacks_on_abort = 1;
      aborting_seen = 0;
      csr_write(8'h04, 32'h0000_0003);
      stop_stacks_on_abort = 0;
      wait_cycles(200);
      check(aborting_seen, "ABORTING is raised by the abort");
      $display("top unit test: %0d forwarded tiles open at the abort", open_at_abort);
      check(open_at_abort > 0, "a tile is in progress at the abort");
      check(u_dut.u_slice0.tiles_cut + u_dut.u_slice1.tiles_cut + u_dut.u_slice2.tiles_cut + u_dut.u_slice3.tiles_cut == cuts_before + open_at_abort,
            "every tile in progress is cut");
      check(late_returns == 0, $sformatf("%0d credits returned for releases after the abort", late_returns));
      check(stack_credits(0) == 16 && stack_credits(1) == 16 && stack_credits(2) == 12 && stack_credits(3) == 12,
            $sformatf("credits after abort %0d %0d %0d %0d", stack_credits(0), stack_credits(1), stack_credits(2), stack_credits(3)));
      csr_read(8'h08, value);
      check(value[4:3] == 2'b00 && value[11:8] == 4'hF, $sformatf("STATUS after abort %h", value));
      u_stack0.tiles.delete();
      u_stack1.tiles.delete();
      u_stack2.tiles.delete();
      u_stack3.tiles.delete();
      u_stack0.hold_off = 0;
      u_stack1.hold_off = 0;
      u_stack2.hold_off = 0;
      u_stack3.hold_off = 0;
      for (int s = 0; s < 4; s++) begin
        sequence_counter[s] = 0;
      end
      wait_cycles(100);
      for (int s = 0; s < 4; s++) begin
        sent_results[s].delete();
        sent_row_blocks[s].delete();
      end
    end

    // Reuse the active buffer and load the other one meanwhile
    $display("top unit test: start with REUSE, load during the job");
    csr_write(8'h04, 32'h0000_0505);
    csr_read(8'h08, value);
    check(value[0] == 1 && value[2] == 1 && value[22:16] == 7'd5, $sformatf("STATUS after reuse start %h", value));
    load_activations(513, 2, 0);
    wait_cycles(5);
    csr_read(8'h10, value);
    check(value[5] == 1, $sformatf("ACT_OVERRUN after 513 beats, ERR_JOB %h", value));
    csr_write(8'h10, 32'h3F);
    csr_read(8'h08, value);
    check(value[1] == 1, "load ended after the overrun beat");
    wait_cycles(50);
    check(u_dut.u_slice1.activation_errors == 0, "reused buffer streams the old vector");
    csr_write(8'h04, 32'h0000_0002);
    wait_cycles(100);
    csr_read(8'h08, value);
    check(value[1] == 0, "an abort discards the load");
    load_activations(512, 2, 1);
    active_generation = 2;
    csr_write(8'h04, 32'h0000_0101);
    wait_cycles(300);
    csr_read(8'h08, value);
    check(value[0] == 1 && value[22:16] == 7'd1, $sformatf("STATUS after swap start %h", value));

    // Core reset with a register access in flight
    $display("top unit test: core reset during a register access");
    fork
      csr_read(8'h00, value);
      begin
        @(posedge csr_req);
        repeat (3) @(posedge clk);
        rst_n = 0;
        wait_cycles(16);
        rst_n = 1;
      end
    join
    check(value == 32'h5753_8001, $sformatf("ID read across a core reset returns %h", value));
    wait_cycles(40);
    csr_read(8'h08, value);
    check(value[2:0] == 3'b000, $sformatf("STATUS after a core reset %h", value));
    check(stack_credits(0) == 16, "credits granted after the core reset");

    // A write that a core reset interrupts takes effect after it: with no
    // load after the reset the start is refused and the error stays set
    fork
      csr_write(8'h04, 32'h0000_0201);
      begin
        @(posedge csr_req);
        repeat (2) @(posedge clk);
        rst_n = 0;
        wait_cycles(16);
        rst_n = 1;
      end
    join
    wait_cycles(5);
    csr_read(8'h10, value);
    check(value[4] == 1, $sformatf("start written across a core reset leaves ERR_JOB %h", value));

    // Register side reset alone
    $display("top unit test: register side reset alone");
    @(posedge reg_clk);
    csr_req   <= 1;
    csr_we    <= 0;
    csr_addr  <= 8'h08;
    @(posedge reg_clk);
    reg_rst_n = 0;
    repeat (4) @(posedge reg_clk);
    csr_req <= 0;
    reg_rst_n = 1;
    csr_read(8'h00, value);
    check(value == 32'h5753_8001, "access in the first cycle after the register reset");
    add_tile(1, 2, 0, 0);
    wait (queued_tiles() == 0);
    wait_cycles(100);
    check(u_dut.u_slice2.tiles_received > 0, "core keeps running through a register reset");

    // Access in the first cycle after a core reset
    $display("top unit test: access right after a core reset");
    rst_n = 0;
    wait_cycles(16);
    fork
      begin
        rst_n = 1;
      end
      csr_read(8'h00, value);
    join
    check(value == 32'h5753_8001, "access right after the core reset");

    $display("top unit test: %0d passed, %0d failed", passes, errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #50_000_000;
    $error("timeout");
    $finish;
  end

endmodule
