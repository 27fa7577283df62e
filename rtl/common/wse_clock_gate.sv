// Clock gate wrapper

module wse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  // Open the gate during reset so synchronous resets see edges
  assign open = enable | reset_active;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
