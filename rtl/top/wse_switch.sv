// Tile switch

module wse_switch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][3:0]  offer,
  input  logic [3:0]       offer_first,
  input  logic [3:0]       offer_last,
  input  logic [3:0][3:0]  cut,
  input  logic [3:0][511:0] head_data,
  output logic [3:0]       taken,
  output logic [3:0]       in_valid,
  output logic [3:0]       in_first,
  output logic [3:0]       in_cut,
  output logic [3:0][511:0] in_data
);

  // Offers and cuts are indexed [stack][slice], selects [slice][stack]
  logic [3:0][3:0] select;
  logic [3:0][3:0] slice_offer;
  logic [3:0][3:0] slice_cut;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        slice_offer[s][p] = offer[p][s];
        slice_cut[s][p]   = cut[p][s];
      end
    end
  end

  // Arbiters
  for (genvar s = 0; s < 4; s++) begin : g_slice
    wse_slice_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .offer       (slice_offer[s]),
      .offer_first (offer_first),
      .offer_last  (offer_last),
      .cut         (slice_cut[s]),
      .select      (select[s])
    );
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      taken[p] = select[0][p] | select[1][p] | select[2][p] | select[3][p];
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
      in_first <= 4'd0;
      in_cut   <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        in_valid[s] <= |select[s];
        in_first[s] <= |(select[s] & offer_first);
        in_cut[s]   <= |slice_cut[s];
      end
    end
  end

  // Data carries no reset and loads zero when no stack is selected
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      in_data[s] <= ({512{select[s][0]}} & head_data[0])
                  | ({512{select[s][1]}} & head_data[1])
                  | ({512{select[s][2]}} & head_data[2])
                  | ({512{select[s][3]}} & head_data[3]);
    end
  end

endmodule
