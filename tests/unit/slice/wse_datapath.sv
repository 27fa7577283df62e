// Datapath stand-in for the slice unit test

module wse_datapath #(
  parameter int LANES = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          row_valid,
  input  logic [1:0]    row_pass,
  input  logic [4:0]    row_index,
  input  logic [511:0]  row_elements,
  input  logic [31:0]   row_scales,
  input  logic          row_first_tile,
  input  logic          row_last_tile,
  input  logic [15:0]   row_block,
  input  logic [2047:0] activations,
  output logic          result_valid,
  output logic [4:0]    result_row,
  output logic [31:0]   result_value,
  output logic [15:0]   result_row_block
);

  import slice_test_pkg::*;

  localparam int PASSES  = 128 / LANES;
  localparam int LATENCY = 14;

  logic [31:0]   accumulator [32];
  logic [2047:0] tile_activations;
  logic [4:0]    expected_row;
  logic [1:0]    expected_pass;
  logic          in_tile;

  logic [LATENCY-1:0] pipe_valid;
  logic [4:0]         pipe_row   [LATENCY];
  logic [31:0]        pipe_value [LATENCY];
  logic [15:0]        pipe_block [LATENCY];

  logic [31:0] term;
  logic [31:0] sum;

  assign term = row_term(row_elements, row_scales, activations);
  assign sum  = row_first_tile ? term : accumulator[row_index] + term;

  // Check the row protocol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_row  <= '0;
      expected_pass <= '0;
      in_tile       <= 1'b0;
    end else if (row_valid) begin
      if (row_pass != expected_pass) begin
        $error("datapath: pass %0d, expected %0d", row_pass, expected_pass);
      end
      if (in_tile && row_index != expected_row) begin
        $error("datapath: row %0d, expected %0d", row_index, expected_row);
      end
      if (row_index != 5'd0 && activations !== tile_activations) begin
        $error("datapath: activations changed inside a tile at row %0d", row_index);
      end
      if (row_index == 5'd0 && row_pass == 2'd0) begin
        tile_activations <= activations;
      end
      if (32'(row_pass) == PASSES - 1) begin
        expected_pass <= '0;
        expected_row  <= row_index + 5'd1;
        in_tile       <= row_index != 5'd31;
        accumulator[row_index] <= sum;
      end else begin
        expected_pass <= row_pass + 2'd1;
      end
    end else if (expected_pass != 2'd0) begin
      $error("datapath: passes of row %0d not consecutive", row_index);
    end
  end

  // Fixed latency to the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY-2:0],
                     row_valid && row_last_tile && 32'(row_pass) == PASSES - 1};
    end
    pipe_row[0]   <= row_index;
    pipe_value[0] <= sum;
    pipe_block[0] <= row_block;
    for (int i = 1; i < LATENCY; i++) begin
      pipe_row[i]   <= pipe_row[i-1];
      pipe_value[i] <= pipe_value[i-1];
      pipe_block[i] <= pipe_block[i-1];
    end
  end

  assign result_valid     = pipe_valid[LATENCY-1];
  assign result_row       = pipe_row[LATENCY-1];
  assign result_value     = pipe_value[LATENCY-1];
  assign result_row_block = pipe_block[LATENCY-1];

  logic unused;
  assign unused = scan_en;

endmodule
