// Slice unit test helpers

package slice_test_pkg;

  // Position-weighted checksum of one row pass, so that a swapped word,
  // a wrong scale or a stale activation changes the result
  function automatic logic [31:0] row_term(
    input logic [511:0]  elements,
    input logic [31:0]   scales,
    input logic [2047:0] activations
  );
    logic [31:0] sum;

    sum = scales * 32'd2654435761;
    for (int w = 0; w < 16; w++) begin
      sum = sum + elements[32*w +: 32] * (32'(2 * w) + 32'd3);
    end
    for (int w = 0; w < 64; w++) begin
      sum = sum + activations[32*w +: 32] * (32'(2 * w) + 32'd101);
    end
    return sum;
  endfunction

endpackage
