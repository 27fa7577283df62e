// Row sum and FP32 accumulation

module wse_accum #(
  parameter int PASSES = 1,
  parameter int BLOCKS = 4,
  parameter int REDUCE_LATENCY = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    row_valid,
  input  logic [1:0]              row_pass,
  input  logic [4:0]              row_index,
  input  logic                    row_first_tile,
  input  logic                    row_last_tile,
  input  logic [15:0]             row_block,
  input  logic [BLOCKS-1:0][25:0] block_sums,
  input  logic [BLOCKS-1:0][8:0]  block_exponents,
  input  logic [BLOCKS-1:0]       block_nans,
  output logic                    reduce_enable,
  output logic                    accum_enable,
  output logic                    result_valid,
  output logic [4:0]              result_row,
  output logic [31:0]             result_value,
  output logic [15:0]             result_row_block
);

  // Stages after the block results: window, row sum, magnitude, operand,
  // ordered, aligned, add and round
  localparam int BLOCK_STAGE = REDUCE_LATENCY;
  localparam int WINDOW_STAGE = BLOCK_STAGE + 1;
  localparam int MAGNITUDE_STAGE = BLOCK_STAGE + 3;
  localparam int OPERAND_STAGE = BLOCK_STAGE + 4;
  localparam int ROUND_STAGE = BLOCK_STAGE + 8;

  logic [ROUND_STAGE:1] stage_valid;
  logic [4:0]           stage_row [1:ROUND_STAGE];
  logic                 stage_first [1:MAGNITUDE_STAGE];
  logic                 stage_last [1:ROUND_STAGE];
  logic [15:0]          stage_row_block [1:ROUND_STAGE];
  logic                 block_complete;

  logic [3:0][25:0] sums;
  logic [3:0][8:0]  exponents;
  logic [3:0]       nans;

  logic [8:0]       window_maximum;
  logic [3:0][8:0]  window_distance;
  logic [3:0][24:0] window_magnitude;
  logic [3:0]       window_negative;
  logic [3:0][4:0]  window_shift;
  logic [8:0]       window_exponent;
  logic             window_nan;

  logic [3:0][28:0] window_aligned;
  logic [31:0]      row_total;
  logic [31:0] row_sum_value;
  logic [8:0]  row_sum_exponent;
  logic        row_sum_nan;

  logic [30:0] magnitude;
  logic [4:0]  magnitude_leading;
  logic [30:0] magnitude_value;
  logic        magnitude_negative;
  logic [4:0]  magnitude_zeros;
  logic        magnitude_zero;
  logic [8:0]  magnitude_exponent;
  logic        magnitude_nan;

  logic [10:0] conversion_exponent;
  logic [22:0] conversion_fraction;
  logic [31:0] conversion_value;
  logic [31:0] accumulator [32];
  logic [31:0] operand_row;
  logic [31:0] operand_accumulator;
  logic        operand_nan;

  logic        swap;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  exponent_difference;
  logic        ordered_sign;
  logic [7:0]  ordered_exponent;
  logic [23:0] ordered_big;
  logic [23:0] ordered_small;
  logic [4:0]  ordered_shift;
  logic        ordered_subtract;
  logic        ordered_nan;

  logic [24:0] small_field;
  logic [24:0] lost_mask;
  logic        aligned_sign;
  logic [7:0]  aligned_exponent;
  logic [23:0] aligned_big;
  logic [24:0] aligned_small;
  logic        aligned_sticky;
  logic        aligned_subtract;
  logic        aligned_nan;

  logic [26:0] big_wide;
  logic [26:0] small_wide;
  logic [26:0] add_total;
  logic        add_sign;
  logic [7:0]  add_exponent;
  logic        add_nan;

  logic [4:0]  add_zeros;
  logic [22:0] normalized_fraction;
  logic [9:0]  normalized_exponent;
  logic        round_sign;
  logic [9:0]  round_exponent;
  logic [22:0] round_fraction;
  logic        round_zero;
  logic        round_nan;
  logic [31:0] round_value;

  // Track valid rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      result_valid <= 1'b0;
    end else begin
      stage_valid[1] <= row_valid;
      for (int stage = 2; stage <= BLOCK_STAGE; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      stage_valid[WINDOW_STAGE] <= block_complete;
      for (int stage = WINDOW_STAGE + 1; stage <= ROUND_STAGE; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      result_valid <= stage_valid[ROUND_STAGE] && stage_last[ROUND_STAGE];
    end
  end

  // Carry the row tags
  always_ff @(posedge clk) begin
    stage_row[1] <= row_index;
    stage_first[1] <= row_first_tile;
    stage_last[1] <= row_last_tile;
    stage_row_block[1] <= row_block;
    for (int stage = 2; stage <= ROUND_STAGE; stage++) begin
      stage_row[stage] <= stage_row[stage-1];
      stage_last[stage] <= stage_last[stage-1];
      stage_row_block[stage] <= stage_row_block[stage-1];
    end
    for (int stage = 2; stage <= MAGNITUDE_STAGE; stage++) begin
      stage_first[stage] <= stage_first[stage-1];
    end
  end

  // Open the gates while rows are in flight
  assign reduce_enable = row_valid || (|stage_valid[BLOCK_STAGE-1:1]);
  assign accum_enable = row_valid || (|stage_valid) || result_valid;

  // Collect the passes of a row
  if (PASSES == 1) begin : g_whole
    assign block_complete = stage_valid[BLOCK_STAGE];
    assign sums = block_sums;
    assign exponents = block_exponents;
    assign nans = block_nans;
  end else begin : g_collect
    localparam int HELD = (PASSES - 1) * BLOCKS;

    logic [BLOCK_STAGE:1]     stage_last_pass;
    logic [HELD-1:0][25:0]    held_sums;
    logic [HELD-1:0][8:0]     held_exponents;
    logic [HELD-1:0]          held_nans;

    always_ff @(posedge clk) begin
      stage_last_pass[1] <= row_pass == 2'(PASSES - 1);
      for (int stage = 2; stage <= BLOCK_STAGE; stage++) begin
        stage_last_pass[stage] <= stage_last_pass[stage-1];
      end
    end

    // Shift earlier passes down so that block j ends in entry j
    always_ff @(posedge clk) begin
      if (stage_valid[BLOCK_STAGE] && !stage_last_pass[BLOCK_STAGE]) begin
        for (int index = 0; index < HELD - BLOCKS; index++) begin
          held_sums[index] <= held_sums[index+BLOCKS];
          held_exponents[index] <= held_exponents[index+BLOCKS];
          held_nans[index] <= held_nans[index+BLOCKS];
        end
        for (int index = 0; index < BLOCKS; index++) begin
          held_sums[HELD-BLOCKS+index] <= block_sums[index];
          held_exponents[HELD-BLOCKS+index] <= block_exponents[index];
          held_nans[HELD-BLOCKS+index] <= block_nans[index];
        end
      end
    end

    assign block_complete = stage_valid[BLOCK_STAGE] && stage_last_pass[BLOCK_STAGE];
    assign sums = {block_sums, held_sums};
    assign exponents = {block_exponents, held_exponents};
    assign nans = {block_nans, held_nans};
  end

  function automatic logic [8:0] greater_of(input logic [8:0] first, input logic [8:0] second);
    return (second > first) ? second : first;
  endfunction

  // Find the row's largest block exponent
  always_comb begin
    window_maximum = greater_of(greater_of(exponents[0], exponents[1]), greater_of(exponents[2], exponents[3]));
    for (int block = 0; block < 4; block++) begin
      window_distance[block] = window_maximum - exponents[block];
    end
  end

  // Split each block sum into sign and magnitude. Each shift is limited to
  // 31, which clears the 29-bit value as any distance of 29 or more does.
  always_ff @(posedge clk) begin
    for (int block = 0; block < 4; block++) begin
      window_magnitude[block] <= sums[block][25] ? 25'(-sums[block]) : sums[block][24:0];
      window_negative[block] <= sums[block][25];
      window_shift[block] <= (window_distance[block][8:5] != 4'd0) ? 5'd31 : window_distance[block][4:0];
    end
    window_exponent <= window_maximum;
    window_nan <= |nans;
  end

  // Add the blocks in the second window
  always_comb begin
    row_total = '0;
    for (int block = 0; block < 4; block++) begin
      window_aligned[block] = {window_magnitude[block], 4'd0} >> window_shift[block];
      row_total = row_total + (window_negative[block] ? -32'(window_aligned[block]) : 32'(window_aligned[block]));
    end
  end

  always_ff @(posedge clk) begin
    row_sum_value <= row_total;
    row_sum_exponent <= window_exponent;
    row_sum_nan <= window_nan;
  end

  // Find the leading one
  always_comb begin
    magnitude = row_sum_value[31] ? 31'(-row_sum_value) : row_sum_value[30:0];
    magnitude_leading = 5'd0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (magnitude[bit_index]) begin
        magnitude_leading = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    magnitude_value <= magnitude;
    magnitude_negative <= row_sum_value[31];
    magnitude_zeros <= 5'd30 - magnitude_leading;
    magnitude_zero <= magnitude == 31'd0;
    magnitude_exponent <= row_sum_exponent;
    magnitude_nan <= row_sum_nan;
  end

  // Convert the row sum to FP32
  always_comb begin
    conversion_exponent = 11'(magnitude_exponent) - 11'(magnitude_zeros) - 11'd117;
    conversion_fraction = 23'((magnitude_value << magnitude_zeros) >> 7);
    if (magnitude_zero || conversion_exponent[10] || (conversion_exponent == 11'd0)) begin
      conversion_value = 32'd0;
    end else if (conversion_exponent >= 11'd255) begin
      conversion_value = {magnitude_negative, 31'h7F7FFFFF};
    end else begin
      conversion_value = {magnitude_negative, conversion_exponent[7:0], conversion_fraction};
    end
  end

  // Read the accumulator or +0.0
  always_ff @(posedge clk) begin
    operand_row <= conversion_value;
    operand_accumulator <= stage_first[MAGNITUDE_STAGE] ? 32'd0 : accumulator[stage_row[MAGNITUDE_STAGE]];
    operand_nan <= magnitude_nan;
  end

  // Order the operands by magnitude
  always_comb begin
    swap = operand_accumulator[30:0] > operand_row[30:0];
    larger = swap ? operand_accumulator : operand_row;
    smaller = swap ? operand_row[30:0] : operand_accumulator[30:0];
    exponent_difference = larger[30:23] - smaller[30:23];
  end

  always_ff @(posedge clk) begin
    ordered_sign <= larger[31];
    ordered_exponent <= larger[30:23];
    ordered_big <= {larger[30:23] != 8'd0, larger[22:0]};
    ordered_small <= {smaller[30:23] != 8'd0, smaller[22:0]};
    ordered_shift <= (exponent_difference[7:5] != 3'd0) ? 5'd31 : exponent_difference[4:0];
    ordered_subtract <= operand_row[31] ^ operand_accumulator[31];
    ordered_nan <= operand_nan || (operand_accumulator[30:23] == 8'hFF);
  end

  // Align the smaller significand. A guard bit and a sticky bit are enough
  // to truncate the exact sum.
  always_comb begin
    small_field = {ordered_small, 1'b0};
    lost_mask = ~({25{1'b1}} << ordered_shift);
  end

  always_ff @(posedge clk) begin
    aligned_sign <= ordered_sign;
    aligned_exponent <= ordered_exponent;
    aligned_big <= ordered_big;
    aligned_small <= small_field >> ordered_shift;
    aligned_sticky <= |(small_field & lost_mask);
    aligned_subtract <= ordered_subtract;
    aligned_nan <= ordered_nan;
  end

  // Add or subtract the aligned significands
  always_comb begin
    big_wide = {1'b0, aligned_big, 2'b00};
    small_wide = {1'b0, aligned_small, aligned_sticky};
  end

  always_ff @(posedge clk) begin
    add_total <= aligned_subtract ? big_wide - small_wide : big_wide + small_wide;
    add_sign <= aligned_sign;
    add_exponent <= aligned_exponent;
    add_nan <= aligned_nan;
  end

  // Normalize the sum
  always_comb begin
    add_zeros = 5'd26;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (add_total[bit_index]) begin
        add_zeros = 5'(25 - bit_index);
      end
    end
    if (add_total[26]) begin
      normalized_fraction = add_total[25:3];
      normalized_exponent = 10'(add_exponent) + 10'd1;
    end else begin
      normalized_fraction = 23'((add_total[25:0] << add_zeros) >> 2);
      normalized_exponent = 10'(add_exponent) - 10'(add_zeros);
    end
  end

  // Round stage register. It is kept light, with its own slack, so that
  // rounding to nearest even can add its increment here later.
  always_ff @(posedge clk) begin
    round_sign <= add_sign;
    round_exponent <= normalized_exponent;
    round_fraction <= normalized_fraction;
    round_zero <= add_total == 27'd0;
    round_nan <= add_nan;
  end

  // Round toward zero
  always_comb begin
    if (round_nan) begin
      round_value = 32'h7FC00000;
    end else if (round_zero || round_exponent[9] || (round_exponent == 10'd0)) begin
      round_value = 32'd0;
    end else if (round_exponent >= 10'd255) begin
      round_value = {round_sign, 31'h7F7FFFFF};
    end else begin
      round_value = {round_sign, round_exponent[7:0], round_fraction};
    end
  end

  // Row accumulators. The operand stage reads a row and the write back
  // follows 5 cycles later. A row comes back after 32 valid rows and passes
  // at the earliest, so the bound of 5 < 32 needs no forwarding.
  always_ff @(posedge clk) begin
    if (stage_valid[ROUND_STAGE] && !stage_last[ROUND_STAGE]) begin
      accumulator[stage_row[ROUND_STAGE]] <= round_value;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset of 8 cycles has been seen
  // Flops start random in simulation, so the reset pipeline can give short
  // pulses before the port's reset arrives, while other units stay random.
  logic [3:0] reset_cycles;
  logic       reset_seen;

  initial reset_cycles = 4'd0;
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the read to write bound
  for (genvar stage = OPERAND_STAGE; stage <= ROUND_STAGE; stage++) begin : g_hazard
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      (stage_valid[MAGNITUDE_STAGE] && !stage_first[MAGNITUDE_STAGE] && stage_valid[stage] && !stage_last[stage])
      |-> (stage_row[stage] != stage_row[MAGNITUDE_STAGE]));
  end

  // Check the pass number
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) row_valid |-> (int'(row_pass) < PASSES));

`endif

  // Send the sums of last tiles
  always_ff @(posedge clk) begin
    result_row <= stage_row[ROUND_STAGE];
    result_value <= round_value;
    result_row_block <= stage_row_block[ROUND_STAGE];
  end

endmodule
