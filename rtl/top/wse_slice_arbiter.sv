// Tile arbiter of one slice

module wse_slice_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       job_abort,
  input  logic [3:0] request_set,
  input  logic [3:0] send,
  input  logic [3:0] send_last,
  input  logic [3:0] cut,
  output logic [3:0] grant,
  output logic [3:0] select
);

  // Request and grant flops
  logic [3:0] request;
  logic       busy;
  logic [3:0] owner;

  logic [3:0] winner;
  logic       owner_ends;

  // Grant the lowest numbered stack waiting with a beat 0
  assign winner = request & ~(request - 4'd1);
  assign grant  = (busy || job_abort) ? 4'd0 : winner;

  // The owner keeps the data path for the rest of its tile
  assign select     = busy ? owner : grant;
  assign owner_ends = |(owner & ((send & send_last) | cut));

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      request <= 4'd0;
    end else begin
      request <= (request & ~grant) | request_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      owner <= 4'd0;
    end else if (busy) begin
      if (owner_ends) begin
        busy  <= 1'b0;
        owner <= 4'd0;
      end
    end else if (|grant) begin
      busy  <= 1'b1;
      owner <= grant;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset of 8 cycles has been seen
  // Flops start random in simulation, so the reset pipeline can give short
  // pulses before the port's reset arrives, while other units stay random.
  logic [3:0] reset_cycles;
  logic       reset_seen;

  initial reset_cycles = 4'd0;
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // Only the owner sends or cuts, and a stack never asks twice
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) ((send | cut) & ~owner) == 4'd0);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (request_set & request) == 4'd0);
`endif

endmodule
