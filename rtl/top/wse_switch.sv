// Tile switch

module wse_switch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              job_abort,
  input  logic [3:0][3:0]   request_set,
  input  logic [3:0][3:0]   send,
  input  logic [3:0]        send_last,
  input  logic [3:0][3:0]   cut,
  input  logic [3:0][511:0] head_data,
  output logic [3:0]        grant,
  output logic [3:0]        in_valid,
  output logic [3:0]        in_first,
  output logic [3:0]        in_cut,
  output logic [3:0][511:0] in_data
);

  // Stack signals are indexed [stack][slice], arbiter signals [slice][stack]
  logic [3:0][3:0] slice_request;
  logic [3:0][3:0] slice_send;
  logic [3:0][3:0] slice_cut;
  logic [3:0][3:0] slice_grant;
  logic [3:0][3:0] select;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        slice_request[s][p] = request_set[p][s];
        slice_send[s][p]    = send[p][s];
        slice_cut[s][p]     = cut[p][s];
      end
    end
  end

  // Arbiters
  for (genvar s = 0; s < 4; s++) begin : g_slice
    wse_slice_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .job_abort   (job_abort),
      .request_set (slice_request[s]),
      .send        (slice_send[s]),
      .send_last   (send_last),
      .cut         (slice_cut[s]),
      .grant       (slice_grant[s]),
      .select      (select[s])
    );
  end

  // A stack waits for one slice at a time
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant[p] = slice_grant[0][p] | slice_grant[1][p] | slice_grant[2][p] | slice_grant[3][p];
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
        in_valid[s] <= (|slice_grant[s]) | (|(select[s] & slice_send[s]));
        in_first[s] <= |slice_grant[s];
        in_cut[s]   <= |slice_cut[s];
      end
    end
  end

  // Data carries no reset and follows the selected stack in every cycle
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      in_data[s] <= ({512{select[s][0]}} & head_data[0])
                  | ({512{select[s][1]}} & head_data[1])
                  | ({512{select[s][2]}} & head_data[2])
                  | ({512{select[s][3]}} & head_data[3]);
    end
  end

endmodule
