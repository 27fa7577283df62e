// Datapath reference numerics

package wse_datapath_ref_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;
  localparam logic [31:0] LARGEST = 32'h7F7FFFFF;

  // Wide enough for two FP32 significands 253 binades apart
  localparam int WIDE = 300;

  typedef struct {
    logic signed [25:0] sum;
    int                 exponent;
    bit                 nan;
  } block_result_t;

  // Event counts for the bench's coverage summary
  int count_nan_rows;
  int count_zero_rows;
  int count_flushed_rows;
  int count_saturated_rows;
  int count_dropped_products;
  int count_dropped_blocks;
  int count_flushed_sums;
  int count_saturated_sums;
  int count_zero_sums;
  int count_cancelling_sums;
  int count_deep_sums;
  int count_far_sums;

  function automatic int element_magnitude(logic [3:0] element);
    int exponent;
    int mantissa;
    exponent = int'(element[2:1]);
    mantissa = int'(element[0]);
    if (exponent == 0) begin
      return mantissa;
    end
    return (2 + mantissa) << (exponent - 1);
  endfunction

  // Reduce one MX block of 32 products
  function automatic block_result_t reduce_block(logic [127:0] elements, logic [511:0] activations, logic [7:0] scale);
    block_result_t result;
    int            product [32];
    int            product_exponent [32];
    bit            negative [32];
    int            maximum;
    longint        sum;
    result.nan = (scale == 8'hFF);
    maximum = 0;
    for (int lane = 0; lane < 32; lane++) begin
      logic [3:0]  element;
      logic [15:0] activation;
      int          exponent;
      int          significand;
      element = elements[4*lane +: 4];
      activation = activations[16*lane +: 16];
      exponent = int'(activation[14:7]);
      if (exponent == 255) begin
        result.nan = 1'b1;
      end
      significand = (exponent == 0) ? 0 : 128 + int'(activation[6:0]);
      product[lane] = significand * element_magnitude(element);
      product_exponent[lane] = (product[lane] == 0) ? 0 : exponent;
      negative[lane] = element[3] ^ activation[15];
      if (product_exponent[lane] > maximum) begin
        maximum = product_exponent[lane];
      end
    end
    sum = 0;
    for (int lane = 0; lane < 32; lane++) begin
      int distance;
      longint aligned;
      distance = maximum - product_exponent[lane];
      aligned = (distance >= 20) ? 0 : ((longint'(product[lane]) << 8) >> distance);
      if (product[lane] != 0 && aligned == 0) begin
        count_dropped_products++;
      end
      sum += negative[lane] ? -aligned : aligned;
    end
    result.sum = 26'(sum);
    result.exponent = (sum == 0) ? 0 : maximum + int'(scale);
    return result;
  endfunction

  // Truncate a magnitude to FP32 whose exponent field is its leading one's
  // position plus offset, flushing below 1 and saturating from 255
  function automatic logic [31:0] to_fp32(bit negative, logic [WIDE-1:0] magnitude, int offset,
                                          output bit flushed, output bit saturated);
    int          leading;
    int          exponent;
    logic [WIDE-1:0] significand;
    flushed = 1'b0;
    saturated = 1'b0;
    if (magnitude == '0) begin
      return 32'd0;
    end
    leading = 0;
    for (int bit_index = 0; bit_index < WIDE; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = bit_index;
      end
    end
    exponent = leading + offset;
    if (exponent <= 0) begin
      flushed = 1'b1;
      return 32'd0;
    end
    if (exponent >= 255) begin
      saturated = 1'b1;
      return {negative, LARGEST[30:0]};
    end
    significand = (leading >= 23) ? (magnitude >> (leading - 23)) : (magnitude << (23 - leading));
    return {negative, 8'(exponent), significand[22:0]};
  endfunction

  // Row sum of one row over the four blocks, as FP32
  function automatic logic [31:0] row_sum(logic [511:0] elements, logic [31:0] scales, logic [2047:0] activations);
    block_result_t   block [4];
    int              maximum;
    longint          total;
    bit              nan;
    bit              flushed;
    bit              saturated;
    logic [31:0]     value;
    nan = 1'b0;
    maximum = 0;
    for (int index = 0; index < 4; index++) begin
      block[index] = reduce_block(elements[128*index +: 128], activations[512*index +: 512], scales[8*index +: 8]);
      nan |= block[index].nan;
      if (block[index].exponent > maximum) begin
        maximum = block[index].exponent;
      end
    end
    if (nan) begin
      count_nan_rows++;
      return QUIET_NAN;
    end
    total = 0;
    for (int index = 0; index < 4; index++) begin
      longint magnitude;
      int     distance;
      longint aligned;
      magnitude = (block[index].sum < 0) ? -longint'(block[index].sum) : longint'(block[index].sum);
      distance = maximum - block[index].exponent;
      aligned = (distance >= 29) ? 0 : ((magnitude << 4) >> distance);
      if (magnitude != 0 && aligned == 0) begin
        count_dropped_blocks++;
      end
      total += (block[index].sum < 0) ? -aligned : aligned;
    end
    value = to_fp32(total < 0, WIDE'((total < 0) ? -total : total), maximum - 147, flushed, saturated);
    if (total == 0) begin
      count_zero_rows++;
    end
    if (flushed) begin
      count_flushed_rows++;
    end
    if (saturated) begin
      count_saturated_rows++;
    end
    return value;
  endfunction

  // FP32 sum rounded toward zero, computed exactly in wide integers
  function automatic logic [31:0] add(logic [31:0] first, logic [31:0] second);
    logic signed [WIDE-1:0] first_value;
    logic signed [WIDE-1:0] second_value;
    logic signed [WIDE-1:0] total;
    int          first_exponent;
    int          second_exponent;
    int          low_exponent;
    bit          flushed;
    bit          saturated;
    logic [31:0] value;
    if ((first[30:23] == 8'hFF) || (second[30:23] == 8'hFF)) begin
      return QUIET_NAN;
    end
    first_exponent = (first[30:23] == 8'd0) ? 1 : int'(first[30:23]);
    second_exponent = (second[30:23] == 8'd0) ? 1 : int'(second[30:23]);
    first_value = (first[30:23] == 8'd0) ? '0 : WIDE'({1'b1, first[22:0]});
    second_value = (second[30:23] == 8'd0) ? '0 : WIDE'({1'b1, second[22:0]});
    low_exponent = (first_exponent < second_exponent) ? first_exponent : second_exponent;
    first_value = first_value << (first_exponent - low_exponent);
    second_value = second_value << (second_exponent - low_exponent);
    if (first[31]) begin
      first_value = -first_value;
    end
    if (second[31]) begin
      second_value = -second_value;
    end
    total = first_value + second_value;
    value = to_fp32(total < 0, (total < 0) ? -total : total, low_exponent - 23, flushed, saturated);
    if ((first_value != '0) && (second_value != '0)) begin
      if ((first_exponent - second_exponent > 25) || (second_exponent - first_exponent > 25)) begin
        count_far_sums++;
      end
      if (first[31] != second[31]) begin
        count_cancelling_sums++;
        if ((value[30:23] != 8'd0) && (int'(value[30:23]) + 8 <= ((first_exponent > second_exponent) ? first_exponent : second_exponent))) begin
          count_deep_sums++;
        end
      end
    end
    if ((total == '0) && (first_value != '0)) begin
      count_zero_sums++;
    end
    if (flushed) begin
      count_flushed_sums++;
    end
    if (saturated) begin
      count_saturated_sums++;
    end
    return value;
  endfunction

endpackage
