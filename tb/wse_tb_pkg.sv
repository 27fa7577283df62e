// Testbench types and shared state

`timescale 1ns/1ps

package wse_tb_pkg;

  import wse_model_pkg::*;

  localparam int STACKS = 4;
  localparam int SLICES = 4;
  localparam int SLOTS = 14;
  localparam int ACT_BEATS = 512;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ERR_TILE = 8'h0C;
  localparam logic [7:0] ADDR_ERR_JOB = 8'h10;
  localparam logic [7:0] ADDR_DISCARDS = 8'h14;
  localparam logic [7:0] ADDR_HEAD0 = 8'h18;

  // Error causes of ERR_TILE, bit 4c + stack
  localparam int CAUSE_SLOT_RANGE = 0;
  localparam int CAUSE_SLOT_OWNER = 1;
  localparam int CAUSE_FRAMING = 2;
  localparam int CAUSE_SLOT_HELD = 3;
  localparam int CAUSE_SEQ_BELOW = 4;
  localparam int CAUSE_SEQ_DUP = 5;

  // ERR_JOB bits above the four ROW_BLOCK bits
  localparam int JOB_START_REFUSED = 4;
  localparam int JOB_ACT_OVERRUN = 5;

  // Progress and failures
  int error_count = 0;
  longint cycle = 0;
  string run_name = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count == 40) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Random numbers (splitmix64), identical in every simulator
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function longint unsigned next64();
      longint unsigned mixed;
      state += 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return int'(next64() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 8; i++) begin
        value[64*i +: 64] = next64();
      end
      return value;
    endfunction
  endclass

  bench_random stimulus_random;

  // Value ranges of generated data
  typedef enum int {
    DATA_TYPICAL,
    DATA_EXTREME
  } data_style_t;

  // Draw one BF16 activation
  function automatic logic [15:0] draw_activation(bench_random source, data_style_t style);
    logic [15:0] value;
    value[15] = source.below(2);
    value[6:0] = source.below(128);
    if (style == DATA_TYPICAL) begin
      value[14:7] = source.chance(3) ? 8'd0 : 8'(source.range(118, 130));
    end else begin
      case (source.below(10))
        0: value[14:7] = 0;
        1: value[14:7] = 8'hFF;
        2: value[14:7] = 8'(source.range(1, 8));
        3: value[14:7] = 8'(source.range(245, 254));
        default: value[14:7] = 8'(source.range(100, 150));
      endcase
    end
    return value;
  endfunction

  // Draw one E8M0 scale
  function automatic logic [7:0] draw_scale(bench_random source, data_style_t style);
    if (style == DATA_TYPICAL) begin
      return 8'(source.range(120, 134));
    end
    case (source.below(12))
      0: return 8'hFF;
      1: return 8'(source.range(0, 6));
      2: return 8'(source.range(248, 254));
      3: return 8'(source.below(255));
      default: return 8'(source.range(110, 144));
    endcase
  endfunction

  // One weight tile and how a stack sends it
  class wse_tile;
    int job;
    int unsigned slice;
    int unsigned row_block;
    int unsigned sequence_number;
    logic [511:0] rows [ROWS];
    logic [31:0] scales [ROWS];
    logic [511:0] reserved0;
    logic [511:0] reserved1;

    // Sending rules
    int forced_slot;
    bit ignore_credit;
    bit stale;
    int cut_after;
    int delay_before;
    bit expect_drop;
    longint not_before;
    int gap_before [BEATS_PER_TILE];

    // Filled in by the stack
    int stack;
    int slot;
    bit sent;
    longint sent_cycle;

    function new(int job_id, int unsigned slice_index, int unsigned row_block_number,
                 int unsigned tile_sequence, bench_random source, data_style_t style);
      job = job_id;
      slice = slice_index;
      row_block = row_block_number;
      sequence_number = tile_sequence;
      forced_slot = -1;
      ignore_credit = 0;
      stale = 0;
      cut_after = BEATS_PER_TILE;
      delay_before = 0;
      expect_drop = 0;
      not_before = 0;
      foreach (gap_before[k]) begin
        gap_before[k] = 0;
      end
      stack = -1;
      slot = -1;
      sent = 0;
      sent_cycle = 0;
      reserved0 = source.wide();
      reserved1 = source.wide();
      for (int r = 0; r < ROWS; r++) begin
        logic [511:0] row;
        row = source.wide();
        if (style == DATA_EXTREME && source.chance(10)) begin
          row = '0;
        end
        // Zero a few elements in typical data
        for (int c = 0; c < COLUMNS; c++) begin
          if (source.chance(5)) begin
            row[4*c +: 4] = '0;
          end
        end
        rows[r] = row;
        for (int j = 0; j < BLOCKS; j++) begin
          scales[r][8*j +: 8] = draw_scale(source, style);
        end
      end
    endfunction

    function logic [511:0] beat(int index);
      logic [511:0] data;
      case (index)
        0: data = header_beat(slice, 32'(slot), row_block, sequence_number, reserved0);
        1: data = reserved1;
        2: for (int r = 0; r < 16; r++) data[32*r +: 32] = scales[r];
        3: for (int r = 0; r < 16; r++) data[32*r +: 32] = scales[16 + r];
        default: data = rows[index - 4];
      endcase
      return data;
    endfunction

    function string describe();
      return $sformatf("job %0d slice %0d seq %0d row block %0d stack %0d slot %0d",
                       job, slice, sequence_number, row_block, stack, slot);
    endfunction
  endclass

  // Stack queues, filled by the test in each stack's send order
  wse_tile stack_queue [STACKS][$];

  // Job whose tiles the stacks may send, -1 while none runs
  int running_job = -1;

  // Stack pacing and progress
  int stack_gap_percent = 0;
  int stack_gap_max = 0;
  int stack_beat_gap_percent = 0;
  bit stack_busy [STACKS];
  int stack_ready_low [STACKS];
  longint unsigned bench_seed = 1;

  // Result port pacing
  int result_ready_percent = 100;
  bit result_hold_low = 0;

  // Activation port pacing
  int act_gap_percent = 0;

  // Cycles after a reset asserts before the ports must be quiet
  localparam int CORE_RESET_GRACE = 8;
  localparam int REG_RESET_GRACE = 3;

  // Cycles from csr_req rising until a register write has surely reached the core
  localparam int WRITE_REACH = 20;

  // Credits and grants as the stacks saw them
  int grant_queue_depth [STACKS][SLICES][SLOTS];
  int dropped_at_grant [STACKS];

  // Outputs are judged only once the first reset of their domain has acted
  bit core_reset_acted = 0;
  bit reg_reset_acted = 0;

endpackage
