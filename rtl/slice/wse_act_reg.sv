// Activation FIFO, shadow and held registers

module wse_act_reg (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          beat_valid,
  input  logic [63:0]   beat_data,
  input  logic          aborting,
  input  logic          flush,
  input  logic          copy,

  output logic          act_ready,
  output logic          act_credit,
  output logic [2047:0] activations
);

  // Input FIFO, 8 beats
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       fifo_count;
  logic [7:0][63:0] fifo_data;
  logic [7:0]       entry_clock;
  logic             push;
  logic             pop;

  logic [5:0]       shadow_count;

  // Beats that arrive during an abort are dropped, because the top has
  // already restarted its credit count
  assign push = beat_valid & !aborting & !flush;
  assign pop  = (fifo_count != 4'd0) & ((shadow_count != 6'd32) | copy) & !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    wse_clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (push && write_pointer == 3'(i)),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (entry_clock[i])
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clock[i]) begin
      entry <= beat_data;
    end

    assign fifo_data[i] = entry;
  end

  // Credit return, none for beats taken during an abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_credit <= 1'b0;
    end else begin
      act_credit <= pop & !aborting;
    end
  end

  // Shadow fill count, reset by the copy
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      shadow_count <= '0;
    end else begin
      shadow_count <= (copy ? 6'd0 : shadow_count) + {5'd0, pop};
    end
  end

  // Ready to start when the shadow fills within the three shifts before
  // the copy. A beat in the input register reaches the FIFO in time for
  // the second of them. No tile starts during an abort or a flush, so the
  // beat is counted as it stands.
  logic [1:0] beats_near;
  logic [6:0] shadow_at_copy;

  assign beats_near     = (fifo_count >= 4'd3) ? 2'd3 : fifo_count[1:0] + {1'b0, beat_valid};
  assign shadow_at_copy = {1'b0, shadow_count} + {5'd0, beats_near};
  assign act_ready      = shadow_at_copy >= 7'd32;

  // Shadow and held registers, one clock gate each per column
  logic [31:0][63:0] shadow;
  logic [31:0][63:0] held;
  logic [3:0]        shadow_clock;
  logic [3:0]        held_clock;

  for (genvar j = 0; j < 4; j++) begin : g_column
    wse_clock_gate u_shadow_gate (
      .clk          (clk),
      .enable       (pop),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (shadow_clock[j])
    );

    wse_clock_gate u_held_gate (
      .clk          (clk),
      .enable       (copy),
      .reset_active (!rst_n),
      .test_enable  (scan_en),
      .gated_clk    (held_clock[j])
    );

    for (genvar w = 8 * j; w < 8 * j + 8; w++) begin : g_word
      logic [63:0] shadow_word;
      logic [63:0] held_word;

      if (w == 31) begin : g_input
        always_ff @(posedge shadow_clock[j]) begin
          shadow_word <= fifo_data[read_pointer];
        end
      end else begin : g_shift
        always_ff @(posedge shadow_clock[j]) begin
          shadow_word <= shadow[w + 1];
        end
      end

      always_ff @(posedge held_clock[j]) begin
        held_word <= shadow[w];
      end

      assign shadow[w] = shadow_word;
      assign held[w]   = held_word;
    end
  end

  assign activations = held;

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

  // Invariants
  property fifo_never_overflows;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      push |-> (fifo_count != 4'd8) || pop;
  endproperty

  assert property (fifo_never_overflows);
`endif

endmodule
