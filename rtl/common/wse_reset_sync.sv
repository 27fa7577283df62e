// Reset synchronizer

module wse_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Sample the pin like any asynchronous level. Assertion and release both
  // take two edges, because ASAP7 has no scan flop with an asynchronous
  // reset and the minimum reset length covers the delay.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
