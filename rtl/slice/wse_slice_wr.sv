// Tile write path

module wse_slice_wr (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic              beat_cut,
  input  logic [37:2]       beat_header,
  input  logic              aborting,

  input  logic [13:0]       slot_held,
  input  logic [13:0][15:0] slot_seq,
  input  logic [15:0]       head,

  output logic              header_valid,
  output logic              hold_set,
  output logic [3:0]        hold_slot,
  output logic [15:0]       hold_seq,
  output logic [15:0]       hold_row_block,
  output logic              hold_clear,
  output logic [3:0]        clear_slot,
  output logic              scales_done,
  output logic              tile_done,
  output logic [3:0]        done_slot,

  output logic              write_valid,
  output logic              write_group,
  output logic [7:0]        write_address,

  output logic              busy,
  output logic              err_slot_held,
  output logic              err_seq_below,
  output logic              err_seq_dup,
  output logic [1:0]        err_stack
);

  logic        header_pending;
  logic [3:0]  header_slot;
  logic [15:0] header_seq;
  logic [15:0] header_row_block;

  logic        framing;
  logic        accepted;
  logic [5:0]  beat_index;
  logic [3:0]  tile_slot;
  logic [7:0]  address;

  logic        take_first;
  logic        data_beat;
  logic        cut;
  logic [7:0]  slot_base;

  // Beat classes
  assign take_first = beat_valid & beat_first & !aborting;
  assign data_beat  = beat_valid & !beat_first & !beat_cut & !aborting & framing;

  // A beat 0, a cut or an abort ends the tile in progress
  assign cut = beat_cut | (beat_valid & beat_first) | aborting;

  // Slot base address, 17 words per slot
  assign slot_base = {beat_header[5:2], 4'b0000} + {4'b0000, beat_header[5:2]};

  // Header checks against the slot table, made on the input register. A
  // tile cut in this cycle no longer counts as held. Its header is checked
  // in the next cycle, when only these flags remain to combine.
  logic [15:0] held_by_slot;
  logic [13:0] clear_mask;
  logic [13:0] held_now;
  logic [13:0] seq_equal;
  logic [15:0] seq_now;
  logic [3:0]  slot_now;

  assign seq_now  = beat_header[37:22];
  assign slot_now = beat_header[5:2];

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      clear_mask[k] = hold_clear & (tile_slot == 4'(k));
      held_now[k]   = slot_held[k] & !clear_mask[k];
      seq_equal[k]  = held_now[k] & (slot_seq[k] == seq_now);
    end
  end

  assign held_by_slot = {2'b00, held_now};

  logic header_held;
  logic header_below;
  logic header_dup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else begin
      header_pending <= take_first;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      header_slot      <= slot_now;
      header_row_block <= beat_header[21:6];
      header_seq       <= seq_now;
      header_held      <= held_by_slot[slot_now];
      header_below     <= seq_now < head;
      header_dup       <= |seq_equal;
    end
  end

  logic slot_in_range;
  logic header_pass;

  assign slot_in_range = header_slot < 4'd14;
  assign header_pass   = slot_in_range & !header_held & !header_below & !header_dup;

  // Hold the slot unless the tile is cut in the same cycle
  assign header_valid   = header_pending;
  assign hold_set       = header_pending & header_pass & !cut;
  assign hold_slot      = header_slot;
  assign hold_seq       = header_seq;
  assign hold_row_block = header_row_block;

  // Error pulses, only the first failed check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_slot_held <= 1'b0;
      err_seq_below <= 1'b0;
      err_seq_dup   <= 1'b0;
    end else begin
      err_slot_held <= header_pending & header_held;
      err_seq_below <= header_pending & slot_in_range & !header_held & header_below;
      err_seq_dup   <= header_pending & slot_in_range & !header_held & !header_below & header_dup;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_stack <= '0;
    end else if (header_pending) begin
      err_stack <= header_slot[1:0];
    end
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing    <= 1'b0;
      accepted   <= 1'b0;
      beat_index <= '0;
    end else if (take_first) begin
      framing    <= 1'b1;
      accepted   <= 1'b0;
      beat_index <= 6'd1;
    end else if (cut) begin
      framing    <= 1'b0;
      accepted   <= 1'b0;
    end else begin
      if (hold_set) begin
        accepted <= 1'b1;
      end
      if (data_beat) begin
        beat_index <= beat_index + 6'd1;
        if (beat_index == 6'd35) begin
          framing  <= 1'b0;
          accepted <= 1'b0;
        end
      end
    end
  end

  // Write address, one word per pair of beats
  always_ff @(posedge clk) begin
    if (take_first) begin
      address <= slot_base;
    end else if (data_beat && beat_index[0] && beat_index >= 6'd3) begin
      address <= address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_set) begin
      tile_slot <= header_slot;
    end
  end

  // ROB write, beat 2 onwards
  assign write_valid   = data_beat & accepted & (beat_index >= 6'd2);
  assign write_group   = beat_index[0];
  assign write_address = address;

  // Release the hold of a cut tile
  assign hold_clear = cut & framing & accepted;
  assign clear_slot = tile_slot;

  // Report beats 3 and 35 once they are in the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scales_done <= 1'b0;
      tile_done   <= 1'b0;
    end else begin
      scales_done <= write_valid & (beat_index == 6'd3);
      tile_done   <= write_valid & (beat_index == 6'd35);
    end
  end

  assign done_slot = tile_slot;

  assign busy = framing | header_pending;

endmodule
