// Tarim-WSE reference model

`timescale 1ns/1ps

package wse_model_pkg;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_POS_MAX = 32'h7F7F_FFFF;
  localparam logic [31:0] FP32_NEG_MAX = 32'hFF7F_FFFF;

  localparam int ROWS = 32;
  localparam int COLUMNS = 128;
  localparam int BLOCKS = 4;
  localparam int BLOCK_SIZE = 32;
  localparam int BEATS_PER_TILE = 36;

  // Rounding of the FP32 accumulation
  typedef enum bit {
    ROUND_TOWARD_ZERO,
    ROUND_NEAREST_EVEN
  } rounding_t;

  // The bench sets this once, before its first job, to the design's rounding
  rounding_t accumulation_rounding = ROUND_TOWARD_ZERO;

  // Block sum of the first window, before scaling
  typedef struct {
    bit          nan;
    int          sum;
    int unsigned exponent;
  } block_sum_t;

  // Decode an E2M1 element to its magnitude in halves
  function automatic int unsigned e2m1_magnitude(logic [3:0] element);
    int unsigned exponent;
    int unsigned mantissa;
    exponent = element[2:1];
    mantissa = element[0];
    if (exponent == 0) begin
      return mantissa;
    end
    return (2 + mantissa) << (exponent - 1);
  endfunction

  // Sum one block of 32 products in the first window
  function automatic block_sum_t block_sum(logic [127:0] elements, logic [511:0] activations);
    block_sum_t result;
    int unsigned product [BLOCK_SIZE];
    int unsigned exponent [BLOCK_SIZE];
    bit negative [BLOCK_SIZE];
    int unsigned largest;

    result.nan = 0;
    result.sum = 0;
    largest = 0;

    // Form the products
    for (int k = 0; k < BLOCK_SIZE; k++) begin
      logic [3:0] element;
      logic [15:0] activation;
      int unsigned significand;
      element = elements[4*k +: 4];
      activation = activations[16*k +: 16];
      if (activation[14:7] == 8'hFF) begin
        result.nan = 1;
      end
      significand = (activation[14:7] == 0) ? 0 : 128 + activation[6:0];
      product[k] = significand * e2m1_magnitude(element);
      exponent[k] = (product[k] == 0) ? 0 : activation[14:7];
      negative[k] = element[3] ^ activation[15];
      if (exponent[k] > largest) begin
        largest = exponent[k];
      end
    end

    // Align to the largest exponent and add
    for (int k = 0; k < BLOCK_SIZE; k++) begin
      int unsigned distance;
      int aligned;
      distance = largest - exponent[k];
      aligned = (distance >= 20) ? 0 : int'((product[k] << 8) >> distance);
      result.sum += negative[k] ? -aligned : aligned;
    end

    result.exponent = largest;
    return result;
  endfunction

  // Convert a row sum R * 2^(H - 274) to FP32
  function automatic logic [31:0] row_to_fp32(int row, int unsigned block_exponent);
    logic sign;
    longint unsigned magnitude;
    int leading;
    int exponent;
    longint unsigned significand;

    if (row == 0) begin
      return 32'h0;
    end
    sign = (row < 0);
    magnitude = (row < 0) ? longint'(-longint'(row)) : longint'(row);

    leading = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = bit_index;
      end
    end

    exponent = leading + int'(block_exponent) - 147;
    if (exponent <= 0) begin
      return 32'h0;
    end
    if (exponent >= 255) begin
      return sign ? FP32_NEG_MAX : FP32_POS_MAX;
    end
    significand = (leading >= 23) ? (magnitude >> (leading - 23)) : (magnitude << (23 - leading));
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  // Row sum of one weight row against one column block of activations
  function automatic logic [31:0] row_sum(logic [511:0] row, logic [31:0] scales,
                                          logic [2047:0] activations);
    block_sum_t block [BLOCKS];
    int unsigned scaled_exponent [BLOCKS];
    int unsigned largest;
    bit nan;
    int total;

    nan = 0;
    largest = 0;

    // Scale each block
    for (int j = 0; j < BLOCKS; j++) begin
      block[j] = block_sum(row[128*j +: 128], activations[512*j +: 512]);
      if (block[j].nan || scales[8*j +: 8] == 8'hFF) begin
        nan = 1;
      end
      scaled_exponent[j] = (block[j].sum == 0) ? 0 : block[j].exponent + scales[8*j +: 8];
      if (scaled_exponent[j] > largest) begin
        largest = scaled_exponent[j];
      end
    end
    if (nan) begin
      return FP32_QNAN;
    end

    // Align the blocks in the second window and add
    total = 0;
    for (int j = 0; j < BLOCKS; j++) begin
      int unsigned distance;
      longint unsigned magnitude;
      int aligned;
      distance = largest - scaled_exponent[j];
      magnitude = (block[j].sum < 0) ? longint'(-block[j].sum) : longint'(block[j].sum);
      aligned = (distance >= 29) ? 0 : int'((magnitude << 4) >> distance);
      total += (block[j].sum < 0) ? -aligned : aligned;
    end

    return row_to_fp32(total, largest);
  endfunction

  // Add two FP32 values rounding toward zero or to nearest even
  // The exact sum is formed in a wide integer, so no guard or sticky logic is
  // needed and the rounding is that of the exact value.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b,
                                           rounding_t rounding = ROUND_TOWARD_ZERO);
    int exponent_a;
    int exponent_b;
    int smallest;
    int leading;
    int exponent;
    logic sign;
    logic [287:0] magnitude_a;
    logic [287:0] magnitude_b;
    logic [287:0] total;
    logic [287:0] significand;
    logic [287:0] dropped;
    logic [287:0] half;

    exponent_a = a[30:23];
    exponent_b = b[30:23];
    if (exponent_a == 255 || exponent_b == 255) begin
      return FP32_QNAN;
    end
    if (exponent_a == 0 && exponent_b == 0) begin
      return 32'h0;
    end

    // Align both significands to the smaller exponent
    if (exponent_a == 0) begin
      smallest = exponent_b;
    end else if (exponent_b == 0) begin
      smallest = exponent_a;
    end else begin
      smallest = (exponent_a < exponent_b) ? exponent_a : exponent_b;
    end
    magnitude_a = (exponent_a == 0) ? '0 : (288'({1'b1, a[22:0]}) << (exponent_a - smallest));
    magnitude_b = (exponent_b == 0) ? '0 : (288'({1'b1, b[22:0]}) << (exponent_b - smallest));

    // Add the signed magnitudes
    if (a[31] == b[31]) begin
      total = magnitude_a + magnitude_b;
      sign = a[31];
    end else if (magnitude_a >= magnitude_b) begin
      total = magnitude_a - magnitude_b;
      sign = a[31];
    end else begin
      total = magnitude_b - magnitude_a;
      sign = b[31];
    end
    if (total == 0) begin
      return 32'h0;
    end

    // Normalize and truncate
    leading = 0;
    for (int bit_index = 0; bit_index < 288; bit_index++) begin
      if (total[bit_index]) begin
        leading = bit_index;
      end
    end
    exponent = smallest + leading - 23;
    significand = (leading >= 23) ? (total >> (leading - 23)) : (total << (23 - leading));

    // Round the dropped bits to nearest even, carrying into the exponent
    if (rounding == ROUND_NEAREST_EVEN && leading > 23) begin
      dropped = total & ((288'(1) << (leading - 23)) - 288'(1));
      half = 288'(1) << (leading - 24);
      if (dropped > half || (dropped == half && significand[0])) begin
        significand = significand + 288'(1);
      end
      if (significand[24]) begin
        significand = significand >> 1;
        exponent++;
      end
    end

    // Saturate and flush on the rounded value
    if (exponent >= 255) begin
      return sign ? FP32_NEG_MAX : FP32_POS_MAX;
    end
    if (exponent <= 0) begin
      return 32'h0;
    end
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  // Accumulate one tile's row sum into a row's accumulator
  function automatic logic [31:0] accumulate(logic [31:0] accumulator, logic [31:0] sum,
                                             bit first_tile);
    return fp32_add(first_tile ? 32'h0 : accumulator, sum, accumulation_rounding);
  endfunction

  // Pack rows 8k to 8k+7 of a row block's results into result beat k
  function automatic logic [255:0] result_beat(logic [31:0] results [ROWS], int beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = results[8*beat + i];
    end
    return data;
  endfunction

  // Read the fields of a tile header
  function automatic int unsigned header_slice(logic [511:0] beat);
    return beat[1:0];
  endfunction

  function automatic int unsigned header_slot(logic [511:0] beat);
    return beat[5:2];
  endfunction

  function automatic int unsigned header_row_block(logic [511:0] beat);
    return beat[21:6];
  endfunction

  function automatic int unsigned header_sequence(logic [511:0] beat);
    return beat[37:22];
  endfunction

  // Build a tile header beat
  function automatic logic [511:0] header_beat(int unsigned slice, int unsigned slot,
                                               int unsigned row_block, int unsigned sequence_number,
                                               logic [511:0] reserved);
    logic [511:0] beat;
    beat = reserved;
    beat[1:0] = slice[1:0];
    beat[5:2] = slot[3:0];
    beat[21:6] = row_block[15:0];
    beat[37:22] = sequence_number[15:0];
    return beat;
  endfunction

endpackage
