// Tile arbiter of one slice

module wse_slice_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] offer,
  input  logic [3:0] offer_first,
  input  logic [3:0] offer_last,
  input  logic [3:0] cut,
  output logic [3:0] select
);

  // Grant flops
  logic       busy;
  logic [3:0] owner;

  logic [3:0] request;
  logic [3:0] winner;
  logic       owner_ends;

  // Pick the lowest numbered stack with a beat 0
  assign request = offer & offer_first;
  assign winner  = request & ~(request - 4'd1);

  // Hold the owner for the whole tile
  assign select     = busy ? (owner & offer) : winner;
  assign owner_ends = |(owner & ((select & offer_last) | cut));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      owner <= 4'd0;
    end else if (busy) begin
      if (owner_ends) begin
        busy  <= 1'b0;
        owner <= 4'd0;
      end
    end else if (|winner) begin
      busy  <= 1'b1;
      owner <= winner;
    end
  end

  // Only the owner can cut its tile
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (cut & ~owner) == 4'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(select));

endmodule
