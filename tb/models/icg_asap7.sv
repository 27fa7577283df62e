// Simulation model of the kit's clock gate cell

// The kit's model is built on a user-defined primitive, which the open
// simulators do not all take. The latch is transparent while CLK is low.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
