// Activation read stream of one slice

module wse_act_stream #(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              restart,
  input  logic              enable,
  input  logic [6:0]        cblocks,
  output logic              issue,
  output logic [7:0]        address,
  input  logic              word_valid,
  input  logic [3:0][127:0] position_data,
  input  logic              credit_return,
  output logic              act_valid,
  output logic [63:0]       act_data
);

  // Position of the next read
  logic [5:0] block;
  logic [3:0] word;
  logic [2:0] reserved;
  logic [1:0] phase;

  // Keep a copy of the store's rotation phase, counted from the same reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // The rotation offers this stream SRAM (SLICE + phase) mod 4, and word w
  // lies in SRAM w mod 4. Four words of room, freed as each word starts to
  // go out, keep one beat per cycle going after the stream falls out of step
  // with the rotation.
  assign issue   = enable & (word[1:0] == (SLICE + phase)) & (reserved < 3'd4);
  assign address = {block, word[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      block <= 6'd0;
      word  <= 4'd0;
    end else if (issue) begin
      word <= word + 4'd1;
      if (word == 4'd15) begin
        block <= (7'(block) + 7'd1 == cblocks) ? 6'd0 : block + 6'd1;
      end
    end
  end

  // Word FIFO
  // Words arrive in order and word w comes from SRAM w mod 4, so entry i is
  // only ever written from position i of the active buffer.
  logic [127:0] entry_data [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         half;
  logic         push;
  logic         send;
  logic         pop;
  logic [3:0]   credits;

  assign push = word_valid & !restart;
  assign send = enable & (half | (count != 3'd0)) & (credits != 4'd0);
  assign pop  = send & !half;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;

    wse_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (push & (write_pointer == 2'(i))),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= position_data[i];
    end

    assign entry_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      half          <= 1'b0;
      reserved      <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= count + 3'(push) - 3'(pop);
      reserved      <= reserved + 3'(issue) - 3'(pop);
      if (send) begin
        half <= !half;
      end
    end
  end

  // Credits towards the slice FIFO
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - 4'(send) + 4'(credit_return);
    end
  end

  // Keep the high half while the low half goes out
  logic [63:0] high_half;
  logic        high_clk;

  wse_clock_gate u_high_gate (
    .clk          (clk),
    .enable       (pop),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gated_clk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_half <= entry_data[read_pointer][127:64];
  end

  // Beat register next to the slice, low half of a word first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
    end else begin
      act_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    act_data <= half ? high_half : entry_data[read_pointer][63:0];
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) push |-> (count < 3'd4));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) push |-> (write_pointer == 2'(SLICE + phase + 2'd1)));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(credits == 4'd8 && credit_return && !restart));
`endif

endmodule
