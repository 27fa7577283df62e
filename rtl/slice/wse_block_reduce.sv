// MX block reduction

module wse_block_reduce (
  input  logic         clk,
  input  logic [127:0] elements,
  input  logic [511:0] activations,
  input  logic [7:0]   scale,
  output logic [25:0]  block_sum,
  output logic [8:0]   block_exponent,
  output logic         block_nan
);

  localparam int LANES = 32;
  localparam int GROUP = 4;
  localparam int GROUPS = LANES / GROUP;
  localparam int PART = 8;
  localparam int PARTS = LANES / PART;

  logic [LANES-1:0][7:0] lane_exponent;
  logic [LANES-1:0]      lane_special;
  logic [LANES-1:0][9:0] product_mantissa;
  logic [LANES-1:0]      product_sign;
  logic [LANES-1:0][8:0] product_exponent;

  logic [GROUPS-1:0][7:0]   group_maximum;
  logic [GROUPS/2-1:0][7:0] quarter_maximum;
  logic [GROUPS/4-1:0][7:0] half_maximum;
  logic [GROUPS-1:0][7:0]   product_group_maximum;
  logic [7:0]               product_scale;
  logic                     product_nan;

  logic [7:0]            block_maximum;
  logic [LANES-1:0][9:0] held_mantissa;
  logic [LANES-1:0]      held_sign;
  logic [LANES-1:0][8:0] held_exponent;
  logic [8:0]            held_reference;
  logic [7:0]            held_scale;
  logic                  held_nan;

  logic [LANES-1:0][19:0] aligned_magnitude;
  logic [LANES-1:0]       aligned_sign;
  logic [8:0]             aligned_exponent;
  logic                   aligned_nan;

  logic [PARTS-1:0][23:0] part_sum;
  logic [PARTS-1:0][23:0] partial_sum;
  logic [8:0]             partial_exponent;
  logic                   partial_nan;

  logic [25:0] total;

  // Decode and multiply in the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wse_lane u_lane (
      .clk              (clk),
      .element          (elements[4*lane +: 4]),
      .activation       (activations[16*lane +: 16]),
      .exponent         (lane_exponent[lane]),
      .special          (lane_special[lane]),
      .product_mantissa (product_mantissa[lane]),
      .product_sign     (product_sign[lane]),
      .product_exponent (product_exponent[lane])
    );
  end

  function automatic logic [7:0] greater_of(input logic [7:0] first, input logic [7:0] second);
    return (second > first) ? second : first;
  endfunction

  // Find each group's largest exponent at the multiply stage, because a
  // search over all 32 lanes takes more than a cycle
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_maximum[group] = greater_of(greater_of(lane_exponent[GROUP*group], lane_exponent[GROUP*group+1]),
                                        greater_of(lane_exponent[GROUP*group+2], lane_exponent[GROUP*group+3]));
    end
  end

  always_ff @(posedge clk) begin
    product_group_maximum <= group_maximum;
    product_scale <= scale;
    product_nan <= (scale == 8'hFF) || (|lane_special);
  end

  // Find the block's largest exponent
  always_comb begin
    for (int group = 0; group < GROUPS/2; group++) begin
      quarter_maximum[group] = greater_of(product_group_maximum[2*group], product_group_maximum[2*group+1]);
    end
    for (int group = 0; group < GROUPS/4; group++) begin
      half_maximum[group] = greater_of(quarter_maximum[2*group], quarter_maximum[2*group+1]);
    end
    block_maximum = greater_of(half_maximum[0], half_maximum[1]);
  end

  always_ff @(posedge clk) begin
    held_mantissa <= product_mantissa;
    held_sign <= product_sign;
    held_exponent <= product_exponent;
    held_reference <= 9'(block_maximum) + 9'd3;
    held_scale <= product_scale;
    held_nan <= product_nan;
  end

  // Align each product p = mantissa * 2^shift as (p * 2^8) >> (M - E),
  // which is mantissa * 2^11 shifted right by M + 3 - (E + shift)
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      aligned_magnitude[lane] <= 20'({held_mantissa[lane], 11'd0} >> (held_reference - held_exponent[lane]));
    end
    aligned_sign <= held_sign;
    aligned_exponent <= held_reference + 9'(held_scale) - 9'd3;
    aligned_nan <= held_nan;
  end

  // Add the signed values in four parts of eight
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      part_sum[part] = '0;
      for (int lane = PART*part; lane < PART*part + PART; lane++) begin
        part_sum[part] = part_sum[part] + (aligned_sign[lane] ? -24'(aligned_magnitude[lane]) : 24'(aligned_magnitude[lane]));
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_sum <= part_sum;
    partial_exponent <= aligned_exponent;
    partial_nan <= aligned_nan;
  end

  // Add the parts
  always_comb begin
    total = '0;
    for (int part = 0; part < PARTS; part++) begin
      total = total + {{2{partial_sum[part][23]}}, partial_sum[part]};
    end
  end

  always_ff @(posedge clk) begin
    block_sum <= total;
    block_exponent <= (total == 26'd0) ? 9'd0 : partial_exponent;
    block_nan <= partial_nan;
  end

endmodule
