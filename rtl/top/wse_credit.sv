// Credit manager

module wse_credit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            job_abort,
  input  logic [3:0]      rel_valid,
  input  logic [3:0][3:0] rel_slot,
  input  logic [3:0]      abort_done,
  output logic [3:0][3:0] credit_valid,
  output logic [15:0]     credit_slot,
  output logic [3:0]      credit_init,
  output logic            aborting,
  output logic            granting
);

  logic [3:0] grant_slot;
  logic [1:0] grant_stack;
  logic [3:0] done_seen;
  logic [3:0] abort_done_q;
  logic [3:0] done_next;
  logic       release_open;

  assign grant_stack  = grant_slot[1:0];
  assign done_next    = done_seen | abort_done_q;
  assign release_open = !granting & !aborting & !job_abort;

  // Register the abort acknowledgements at the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_done_q <= 4'd0;
    end else begin
      abort_done_q <= abort_done;
    end
  end

  // Grant sequence after reset and after every slice is clear of an abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granting   <= 1'b1;
      aborting   <= 1'b0;
      grant_slot <= 4'd0;
      done_seen  <= 4'd0;
    end else if (job_abort) begin
      granting   <= 1'b0;
      aborting   <= 1'b1;
      done_seen  <= 4'd0;
    end else if (granting) begin
      grant_slot <= grant_slot + 4'd1;
      if (grant_slot == 4'd13) begin
        granting <= 1'b0;
        aborting <= 1'b0;
      end
    end else if (aborting) begin
      done_seen <= done_next;
      if (&done_next) begin
        granting   <= 1'b1;
        grant_slot <= 4'd0;
      end
    end
  end

  // Credit registers
  // These feed the south strip over one cycle of wire, so the owner stack is
  // decoded here and nothing but wire follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= '0;
      credit_init  <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          if (granting) begin
            credit_valid[p][s] <= grant_stack == 2'(p);
          end else begin
            credit_valid[p][s] <= release_open & rel_valid[s] & (rel_slot[s][1:0] == 2'(p));
          end
        end
        credit_init[p] <= granting & (grant_stack == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (granting) begin
        credit_slot[4*s +: 4] <= grant_slot;
      end else begin
        credit_slot[4*s +: 4] <= rel_valid[s] ? rel_slot[s] : 4'd0;
      end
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

  // No slot is released while the credits are granted
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) granting |-> (rel_valid == 4'd0));
`endif

endmodule
