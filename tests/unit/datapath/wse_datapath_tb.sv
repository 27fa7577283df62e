// Datapath unit bench

module wse_datapath_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wse_datapath_ref_pkg::*;

  parameter int LANES = 128;
  localparam int PASSES = 128 / LANES;

  // Cycles from a row's last pass at the multiply stage to its result
  localparam int LATENCY = 14;
  localparam int PERIOD = 2;

  typedef enum int {
    TYPICAL,
    ZEROS,
    SPECIAL,
    HIGH,
    LOW,
    SPREAD,
    SPARSE,
    CANCEL,
    CANCEL_LOW,
    POSITIVE_HIGH,
    EXTREME
  } profile_t;

  typedef struct {
    int          cycle;
    logic [4:0]  row;
    logic [31:0] value;
    logic [15:0] row_block;
  } expected_t;

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic          row_valid;
  logic [1:0]    row_pass;
  logic [4:0]    row_index;
  logic [511:0]  row_elements;
  logic [31:0]   row_scales;
  logic          row_first_tile;
  logic          row_last_tile;
  logic [15:0]   row_block;
  logic [2047:0] activations;
  logic          result_valid;
  logic [4:0]    result_row;
  logic [31:0]   result_value;
  logic [15:0]   result_row_block;

  int          cycle;
  logic        reset_sampled;
  int          errors;
  int          rows_sent;
  int          results_checked;
  int          results_nan;
  int          results_zero;
  int          results_largest;
  int          idle_checks;
  expected_t   expected [$];
  logic [31:0] accumulator [32];

  // Tile data kept for the cancelling profiles
  logic [511:0]  tile_elements [32];
  logic [31:0]   tile_scales [32];
  logic [2047:0] tile_activations;

  wse_datapath #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_pass         (row_pass),
    .row_index        (row_index),
    .row_elements     (row_elements),
    .row_scales       (row_scales),
    .row_first_tile   (row_first_tile),
    .row_last_tile    (row_last_tile),
    .row_block        (row_block),
    .activations      (activations),
    .result_valid     (result_valid),
    .result_row       (result_row),
    .result_value     (result_value),
    .result_row_block (result_row_block)
  );

  // Drive inputs at the falling edge and sample them at the rising edge, so
  // that no process order in the simulator can race the gated clocks
  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle = int'($time) / PERIOD;
  end

  // Random values
  function automatic logic [511:0] random_bits_512();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [2047:0] random_bits_2048();
    logic [2047:0] value;
    for (int word = 0; word < 64; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic int clamp_exponent(int exponent);
    if (exponent < 1) begin
      return 1;
    end
    if (exponent > 254) begin
      return 254;
    end
    return exponent;
  endfunction

  // Make one tile's activations for a profile
  function automatic logic [2047:0] make_activations(profile_t profile);
    logic [2047:0] value;
    int            base;
    case (profile)
      HIGH, POSITIVE_HIGH: base = 190 + int'($urandom_range(64));
      LOW: base = 1 + int'($urandom_range(40));
      ZEROS: base = 1 + int'($urandom_range(24));
      CANCEL_LOW: base = 100 + int'($urandom_range(10));
      default: base = 110 + int'($urandom_range(30));
    endcase
    for (int column = 0; column < 128; column++) begin
      int   roll;
      int   exponent;
      logic sign;
      roll = int'($urandom_range(999));
      sign = (profile == POSITIVE_HIGH) ? 1'b0 : 1'($urandom());
      if (profile == SPREAD) begin
        exponent = clamp_exponent(base - int'($urandom_range(40)));
      end else if (roll < ((profile == ZEROS) ? 500 : 40)) begin
        exponent = 0;
      end else if (roll < 80) begin
        exponent = clamp_exponent(base - int'($urandom_range(30)));
      end else begin
        exponent = clamp_exponent(base - int'($urandom_range(3)));
      end
      if ((profile == SPECIAL) && (roll >= 995)) begin
        exponent = 255;
      end
      value[16*column +: 16] = {sign, 8'(exponent), 7'($urandom())};
    end
    if (profile == EXTREME) begin
      for (int block = 0; block < 4; block++) begin
        bit full;
        full = 1'($urandom());
        for (int lane = 0; lane < 32; lane += 2) begin
          logic [15:0] activation;
          activation = full ? {1'b0, 8'(base), 7'h7F} : value[16*(32*block + lane) +: 16];
          value[16*(32*block + lane) +: 16] = activation;
          value[16*(32*block + lane + 1) +: 16] = activation;
        end
      end
    end
    return value;
  endfunction

  // Make one row's elements for a profile
  function automatic logic [511:0] make_elements(profile_t profile);
    logic [511:0] value;
    value = random_bits_512();
    if (profile == POSITIVE_HIGH) begin
      for (int column = 0; column < 128; column++) begin
        value[4*column + 3] = 1'b0;
      end
    end
    if (profile == SPARSE) begin
      for (int column = 0; column < 128; column++) begin
        if ($urandom_range(99) < 80) begin
          value[4*column +: 3] = 3'd0;
        end
      end
      if ($urandom_range(3) == 0) begin
        value[128*$urandom_range(3) +: 128] = '0;
      end
      if ($urandom_range(15) == 0) begin
        value = '0;
      end
    end
    if (profile == EXTREME) begin
      for (int block = 0; block < 4; block++) begin
        int mode;
        mode = int'($urandom_range(3));
        for (int lane = 0; lane < 32; lane += 2) begin
          logic [3:0] element;
          element = value[4*(32*block + lane) +: 4];
          case (mode)
            0: element = 4'h7;
            1: element = 4'hF;
            default: element = element;
          endcase
          value[4*(32*block + lane) +: 4] = element;
          value[4*(32*block + lane + 1) +: 4] = (mode == 2) ? element ^ 4'h8 : element;
        end
      end
    end
    return value;
  endfunction

  // Make one row's four scales for a profile
  function automatic logic [31:0] make_scales(profile_t profile);
    logic [31:0] value;
    for (int block = 0; block < 4; block++) begin
      case (profile)
        HIGH, POSITIVE_HIGH: value[8*block +: 8] = 8'(200 + $urandom_range(54));
        LOW: value[8*block +: 8] = 8'($urandom_range(40));
        CANCEL_LOW: value[8*block +: 8] = 8'(18 + $urandom_range(10));
        SPREAD: value[8*block +: 8] = 8'(90 + $urandom_range(80));
        SPARSE: value[8*block +: 8] = 8'(60 + $urandom_range(194));
        ZEROS: value[8*block +: 8] = 8'(140 + $urandom_range(60));
        EXTREME: value[8*block +: 8] = 8'(100 + (($urandom_range(1) == 0) ? 0 : 35 + $urandom_range(25)));
        default: value[8*block +: 8] = 8'(115 + $urandom_range(25));
      endcase
      if ((profile == SPECIAL) && ($urandom_range(29) == 0)) begin
        value[8*block +: 8] = 8'hFF;
      end
    end
    return value;
  endfunction

  // Drive one cycle without a row, with random values on every input
  task automatic drive_bubble();
    @(negedge clk);
    row_valid = 1'b0;
    row_pass = 2'($urandom());
    row_index = 5'($urandom());
    row_elements = random_bits_512();
    row_scales = $urandom();
    row_first_tile = 1'($urandom());
    row_last_tile = 1'($urandom());
    row_block = 16'($urandom());
    activations = random_bits_2048();
  endtask

  // Drive the passes of one row
  task automatic drive_row(int row, bit first, bit last, logic [15:0] tag,
                           logic [511:0] elements, logic [31:0] scales, logic [2047:0] tile);
    for (int pass = 0; pass < PASSES; pass++) begin
      @(negedge clk);
      row_valid = 1'b1;
      row_pass = 2'(pass);
      row_index = 5'(row);
      row_elements = elements;
      row_scales = scales;
      row_first_tile = first;
      row_last_tile = last;
      row_block = tag;
      activations = tile;
    end
  endtask

  // Drive one tile, with bubbles between rows at the given odds in percent
  task automatic drive_tile(profile_t profile, int tile, bit first, bit last, logic [15:0] tag, int bubble_odds);
    bit mirror;
    mirror = ((profile == CANCEL) || (profile == CANCEL_LOW)) && (tile > 0);
    if (!mirror) begin
      tile_activations = make_activations(profile);
    end
    for (int row = 0; row < 32; row++) begin
      logic [511:0] elements;
      if (mirror) begin
        elements = tile_elements[row];
        for (int column = 0; column < 128; column++) begin
          elements[4*column + 3] = ~elements[4*column + 3];
        end
        if ($urandom_range(1) == 0) begin
          elements[4*$urandom_range(127) +: 4] = 4'($urandom());
        end
      end else begin
        elements = make_elements(profile);
        tile_elements[row] = elements;
        tile_scales[row] = make_scales(profile);
      end
      while ($urandom_range(99) < bubble_odds) begin
        drive_bubble();
      end
      drive_row(row, first, last, tag, elements, tile_scales[row], tile_activations);
    end
  endtask

  // Drive whole row blocks of one profile
  task automatic drive_row_blocks(profile_t profile, int count, int bubble_odds);
    for (int index = 0; index < count; index++) begin
      int          tiles;
      logic [15:0] tag;
      tiles = 1 + int'($urandom_range(3));
      if ((profile == CANCEL) || (profile == CANCEL_LOW)) begin
        tiles = 2;
      end
      tag = 16'($urandom());
      for (int tile = 0; tile < tiles; tile++) begin
        drive_tile(profile, tile, tile == 0, tile == tiles - 1, tag, bubble_odds);
      end
    end
  endtask

  // Wait with no rows until every result is out
  task automatic drain(int cycles);
    for (int index = 0; index < cycles; index++) begin
      drive_bubble();
    end
  endtask

  // Predict each row's result from the inputs as the datapath takes them,
  // and drop predictions that a reset cuts off
  always @(posedge clk) begin
    reset_sampled = rst_n;
    if (rst_n !== 1'b1) begin
      for (int index = expected.size() - 1; index >= 0; index--) begin
        if (expected[index].cycle >= int'($time) / PERIOD) begin
          expected.delete(index);
        end
      end
    end else if ((row_valid === 1'b1) && (int'(row_pass) == PASSES - 1)) begin
      logic [31:0] sum;
      logic [31:0] total;
      sum = row_sum(row_elements, row_scales, activations);
      total = add(row_first_tile ? 32'd0 : accumulator[row_index], sum);
      if (row_last_tile) begin
        expected.push_back('{cycle: int'($time) / PERIOD + LATENCY - 1, row: row_index, value: total, row_block: row_block});
      end else begin
        accumulator[row_index] = total;
      end
      rows_sent++;
    end
  end

  // Check every result against the next prediction. The cycle is that of
  // the rising edge that set the outputs.
  always @(negedge clk) begin
    if (reset_sampled === 1'b1) begin
      if (result_valid === 1'b1) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected result for row %0d", cycle, result_row);
          errors++;
        end else begin
          expected_t next;
          next = expected.pop_front();
          if ((cycle != next.cycle) || (result_row !== next.row) || (result_value !== next.value)
              || (result_row_block !== next.row_block)) begin
            $display("ERROR cycle %0d: row %0d value %h tag %h, expected cycle %0d row %0d value %h tag %h",
                     cycle, result_row, result_value, result_row_block,
                     next.cycle, next.row, next.value, next.row_block);
            errors++;
          end
          results_checked++;
          if (result_value === QUIET_NAN) begin
            results_nan++;
          end
          if (result_value === 32'd0) begin
            results_zero++;
          end
          if (result_value[30:0] === LARGEST[30:0]) begin
            results_largest++;
          end
        end
      end else if (result_valid !== 1'b0) begin
        $display("ERROR cycle %0d: result_valid is %b", cycle, result_valid);
        errors++;
      end
      if ((expected.size() != 0) && (expected[0].cycle < cycle)) begin
        $display("ERROR cycle %0d: result for row %0d due in cycle %0d is missing", cycle, expected[0].row, expected[0].cycle);
        void'(expected.pop_front());
        errors++;
      end
    end
  end

  // Check that both clock gates have closed after an idle spell
  task automatic check_gates_closed();
    @(posedge clk);
    #0.5;
    if ((dut.reduce_enable !== 1'b0) || (dut.accum_enable !== 1'b0)) begin
      $display("ERROR cycle %0d: clock gates open while idle", cycle);
      errors++;
    end
    idle_checks++;
  endtask

  // Assert reset while rows are in flight and drop their predictions
  task automatic reset_in_flight();
    drive_row_blocks(TYPICAL, 1, 0);
    drain(5);
    @(negedge clk);
    rst_n = 1'b0;
    drain(20);
    @(negedge clk);
    rst_n = 1'b1;
    $display("cycle %0d: reset with rows in flight", cycle);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle = 0;
    errors = 0;
    rows_sent = 0;
    results_checked = 0;
    results_nan = 0;
    results_zero = 0;
    results_largest = 0;
    idle_checks = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    row_valid = 1'b0;
    $display("datapath bench: %0d lanes, %0d passes per row", LANES, PASSES);

    drain(20);
    @(negedge clk);
    rst_n = 1'b1;
    drain(4);
    check_gates_closed();

    $display("cycle %0d: typical rows at full rate", cycle);
    drive_row_blocks(TYPICAL, 12, 0);
    $display("cycle %0d: typical rows with bubbles", cycle);
    drive_row_blocks(TYPICAL, 12, 20);
    drain(LATENCY + 30);
    check_gates_closed();

    $display("cycle %0d: zero and subnormal activations", cycle);
    drive_row_blocks(ZEROS, 6, 5);
    $display("cycle %0d: sparse rows and zero blocks", cycle);
    drive_row_blocks(SPARSE, 6, 5);
    $display("cycle %0d: special activations and scale 0xFF", cycle);
    drive_row_blocks(SPECIAL, 10, 5);
    $display("cycle %0d: wide exponent spread", cycle);
    drive_row_blocks(SPREAD, 8, 5);
    $display("cycle %0d: full and exactly cancelling blocks", cycle);
    drive_row_blocks(EXTREME, 10, 5);
    $display("cycle %0d: saturating rows", cycle);
    drive_row_blocks(HIGH, 6, 5);
    drive_row_blocks(POSITIVE_HIGH, 6, 5);
    $display("cycle %0d: flushing rows", cycle);
    drive_row_blocks(LOW, 8, 5);
    $display("cycle %0d: cancelling tiles", cycle);
    drive_row_blocks(CANCEL, 8, 5);
    drive_row_blocks(CANCEL_LOW, 8, 5);
    drain(LATENCY + 30);
    check_gates_closed();

    $display("cycle %0d: gates held open by scan_en", cycle);
    @(negedge clk);
    scan_en = 1'b1;
    drive_row_blocks(TYPICAL, 3, 10);
    drain(LATENCY + 5);
    scan_en = 1'b0;

    reset_in_flight();
    drain(4);
    check_gates_closed();
    $display("cycle %0d: rows after reset", cycle);
    drive_row_blocks(TYPICAL, 4, 10);
    drain(LATENCY + 30);
    check_gates_closed();

    if (expected.size() != 0) begin
      $display("ERROR: %0d results never came", expected.size());
      errors += expected.size();
    end
    $display("rows %0d, results %0d (NaN %0d, zero %0d, largest %0d), idle gate checks %0d",
             rows_sent, results_checked, results_nan, results_zero, results_largest, idle_checks);
    $display("row sums: NaN %0d, zero %0d, flushed %0d, saturated %0d; dropped products %0d, dropped blocks %0d",
             count_nan_rows, count_zero_rows, count_flushed_rows, count_saturated_rows,
             count_dropped_products, count_dropped_blocks);
    $display("additions: cancelling %0d, deep cancelling %0d, exact zero %0d, far apart %0d, flushed %0d, saturated %0d",
             count_cancelling_sums, count_deep_sums, count_zero_sums, count_far_sums, count_flushed_sums, count_saturated_sums);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
