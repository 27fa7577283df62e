// Multiply lane

module wse_lane (
  input  logic        clk,
  input  logic [3:0]  element,
  input  logic [15:0] activation,
  output logic [7:0]  exponent,
  output logic        special,
  output logic [9:0]  product_mantissa,
  output logic        product_sign,
  output logic [8:0]  product_exponent
);

  logic [1:0] element_exponent;
  logic [7:0] activation_exponent;
  logic [7:0] significand;
  logic       element_zero;
  logic       product_zero;
  logic       triple;
  logic [9:0] base;
  logic [1:0] shift;

  // Decode both operands
  assign element_exponent = element[2:1];
  assign activation_exponent = activation[14:7];
  assign significand = {1'b1, activation[6:0]};

  // Flush zero and subnormal activations
  assign element_zero = element[2:0] == 3'd0;
  assign product_zero = (activation_exponent == 8'd0) || element_zero;

  // Take the magnitude 1, 2, 3, 4, 6, 8 or 12 as g or 3g shifted left, and
  // leave the shift to the block's alignment by adding it to the exponent
  assign triple = element[0] && (element_exponent != 2'd0);
  assign base = triple ? 10'(significand) + {1'b0, significand, 1'b0} : 10'(significand);
  assign shift = triple ? element_exponent - 2'd1 : element_exponent;

  // Give the exponent early to the block's group maximum. A flushed
  // activation has the exponent 0 already, so only the element is tested.
  assign exponent = element_zero ? 8'd0 : activation_exponent;
  assign special = activation_exponent == 8'hFF;

  // Register the product
  always_ff @(posedge clk) begin
    product_mantissa <= product_zero ? 10'd0 : base;
    product_sign <= element[3] ^ activation[15];
    product_exponent <= 9'(exponent) + 9'(shift);
  end

endmodule
