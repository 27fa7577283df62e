// Slice datapath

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

  localparam int PASSES = 128 / LANES;
  localparam int BLOCKS = LANES / 32;

  // Cycles from the multiply stage to the block results
  localparam int REDUCE_LATENCY = 5;

  logic                    reduce_enable;
  logic                    accum_enable;
  logic                    accum_clk;
  logic [BLOCKS-1:0][25:0] block_sums;
  logic [BLOCKS-1:0][8:0]  block_exponents;
  logic [BLOCKS-1:0]       block_nans;

  // One column per MX block that a pass covers
  for (genvar block = 0; block < BLOCKS; block++) begin : g_column
    logic         column_clk;
    logic [127:0] column_elements;
    logic [511:0] column_activations;
    logic [7:0]   column_scale;

    // Pick the pass's columns, which are block pass * BLOCKS + block
    if (PASSES == 1) begin : g_whole
      assign column_elements = row_elements[128*block +: 128];
      assign column_activations = activations[512*block +: 512];
      assign column_scale = row_scales[8*block +: 8];
    end else begin : g_pass
      always_comb begin
        column_elements = row_elements[128*block +: 128];
        column_activations = activations[512*block +: 512];
        column_scale = row_scales[8*block +: 8];
        for (int pass = 1; pass < PASSES; pass++) begin
          if (row_pass == 2'(pass)) begin
            column_elements = row_elements[128*(pass*BLOCKS + block) +: 128];
            column_activations = activations[512*(pass*BLOCKS + block) +: 512];
            column_scale = row_scales[8*(pass*BLOCKS + block) +: 8];
          end
        end
      end
    end

    wse_clock_gate u_clock_gate (
      .clk          (clk),
      .enable       (reduce_enable),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (column_clk)
    );

    wse_block_reduce u_block_reduce (
      .clk            (column_clk),
      .elements       (column_elements),
      .activations    (column_activations),
      .scale          (column_scale),
      .block_sum      (block_sums[block]),
      .block_exponent (block_exponents[block]),
      .block_nan      (block_nans[block])
    );
  end

  wse_clock_gate u_accum_clock_gate (
    .clk          (clk),
    .enable       (accum_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (accum_clk)
  );

  wse_accum #(
    .PASSES         (PASSES),
    .BLOCKS         (BLOCKS),
    .REDUCE_LATENCY (REDUCE_LATENCY)
  ) u_accum (
    .clk              (accum_clk),
    .rst_n            (rst_n),
    .row_valid        (row_valid),
    .row_pass         (row_pass),
    .row_index        (row_index),
    .row_first_tile   (row_first_tile),
    .row_last_tile    (row_last_tile),
    .row_block        (row_block),
    .block_sums       (block_sums),
    .block_exponents  (block_exponents),
    .block_nans       (block_nans),
    .reduce_enable    (reduce_enable),
    .accum_enable     (accum_enable),
    .result_valid     (result_valid),
    .result_row       (result_row),
    .result_value     (result_value),
    .result_row_block (result_row_block)
  );

endmodule
