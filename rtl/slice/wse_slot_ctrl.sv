// Slot table, head and tile start

module wse_slot_ctrl (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              job_start,
  input  logic              job_abort,
  input  logic [6:0]        job_cblocks,

  input  logic              header_valid,
  input  logic              hold_set,
  input  logic [3:0]        hold_slot,
  input  logic [15:0]       hold_seq,
  input  logic [15:0]       hold_row_block,
  input  logic              hold_clear,
  input  logic [3:0]        clear_slot,
  input  logic              scales_done,
  input  logic              tile_done,
  input  logic [3:0]        done_slot,
  input  logic              write_busy,

  input  logic              read_ready,
  input  logic              scales_ready,
  input  logic              last_issue,
  input  logic              reading,
  input  logic              pipe_busy,
  input  logic              act_ready,
  input  logic              drain_free,
  input  logic              drain_empty,

  output logic [13:0]       slot_held,
  output logic [13:0][15:0] slot_seq,
  output logic [15:0]       head_count,

  output logic              start,
  output logic [7:0]        start_address,
  output logic              start_first,
  output logic              start_last,
  output logic [15:0]       start_row_block,
  output logic              next_valid,
  output logic [7:0]        next_address,

  output logic              aborting,
  output logic              clear,
  output logic              flush,

  output logic              rel_valid,
  output logic [3:0]        rel_slot,
  output logic              abort_done,
  output logic              idle,
  output logic [15:0]       head,
  output logic              err_row_block
);

  logic [13:0]       held;
  logic [13:0]       written;
  logic [13:0]       valid;
  logic [13:0][15:0] row_block;
  logic [3:0]        current_slot;
  logic [15:0]       head_q;
  logic [15:0]       first_row_block;

  // Slot table: held from beat 0, written from beat 3, valid from beat 35
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held    <= '0;
      written <= '0;
      valid   <= '0;
    end else begin
      for (int k = 0; k < 14; k++) begin
        if (hold_set && hold_slot == 4'(k)) begin
          held[k] <= 1'b1;
        end
        if (scales_done && done_slot == 4'(k)) begin
          written[k] <= 1'b1;
        end
        if (tile_done && done_slot == 4'(k)) begin
          valid[k] <= 1'b1;
        end
        if ((hold_clear && clear_slot == 4'(k)) || (last_issue && current_slot == 4'(k))) begin
          held[k]    <= 1'b0;
          written[k] <= 1'b0;
          valid[k]   <= 1'b0;
        end
      end
    end
  end

  // Sequence and row block are read only while the slot is held, so a free
  // slot takes every header that names it, before the checks settle
  always_ff @(posedge clk) begin
    for (int k = 0; k < 14; k++) begin
      if (header_valid && hold_slot == 4'(k) && !held[k]) begin
        slot_seq[k]  <= hold_seq;
        row_block[k] <= hold_row_block;
      end
    end
  end

  assign slot_held  = held;
  assign head_count = head_q;

  // Head and column block count
  logic [5:0]  cblock;
  logic [5:0]  cblock_last;
  logic        is_first;
  logic        is_last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || job_start) begin
      head_q <= '0;
      cblock <= '0;
    end else if (start) begin
      head_q <= head_q + 16'd1;
      cblock <= is_last ? 6'd0 : cblock + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cblock_last <= '0;
    end else if (job_start && !job_abort) begin
      cblock_last <= 6'(job_cblocks - 7'd1);
    end
  end

  // First and last tile flags trail the count by a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_first <= 1'b1;
      is_last  <= 1'b0;
    end else begin
      is_first <= cblock == 6'd0;
      is_last  <= cblock == cblock_last;
    end
  end

  // Copy of the head for the slot compare, to spare the header check its load
  logic [15:0] head_compare;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || job_start) begin
      head_compare <= '0;
    end else if (start) begin
      head_compare <= head_q + 16'd1;
    end
  end

  // Next-tile vector, one compare per slot against the head. It covers
  // tiles still arriving once their scale words are written, so that the
  // scales can be fetched in the free cycles of the next tile's header.
  logic [13:0] next_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_vector <= '0;
    end else begin
      for (int k = 0; k < 14; k++) begin
        next_vector[k] <= written[k] & (slot_seq[k] == head_compare);
      end
    end
  end

  // Vector and its decode are stale for two cycles after the head moves
  logic vector_fresh;
  logic decode_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_fresh <= 1'b0;
      decode_fresh <= 1'b0;
    end else begin
      vector_fresh <= !(start || clear || job_start);
      decode_fresh <= vector_fresh && !(start || clear || job_start);
    end
  end

  // Decode the next slot
  logic        next_any;
  logic [3:0]  next_slot;
  logic [7:0]  next_base;
  logic [15:0] next_row_block;
  logic [3:0]  vector_slot;
  logic [15:0] vector_row_block;

  always_comb begin
    vector_slot      = '0;
    vector_row_block = '0;
    for (int k = 0; k < 14; k++) begin
      vector_slot      = vector_slot | (next_vector[k] ? 4'(k) : 4'd0);
      vector_row_block = vector_row_block | (next_vector[k] ? row_block[k] : 16'd0);
    end
  end

  logic next_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_any      <= 1'b0;
      next_complete <= 1'b0;
    end else begin
      next_any      <= |next_vector;
      next_complete <= |(next_vector & valid);
    end
  end

  always_ff @(posedge clk) begin
    next_slot      <= vector_slot;
    next_base      <= {vector_slot, 4'b0000} + {4'b0000, vector_slot};
    next_row_block <= vector_row_block;
  end

  assign next_valid   = next_any & decode_fresh & !aborting;
  assign next_address = next_base;

  // Start rule. The slot, scale and drain terms are registered a cycle
  // ahead to keep them off the start's fan-out. They only turn false at a
  // start or an abort.
  logic start_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_allowed <= 1'b0;
    end else begin
      start_allowed <= !start & next_valid & next_complete & scales_ready & (drain_free | !is_last);
    end
  end

  assign start = start_allowed & !aborting & read_ready & act_ready;

  assign start_address   = next_base + 8'd1;
  assign start_first     = is_first;
  assign start_last      = is_last;
  assign start_row_block = is_first ? next_row_block : first_row_block;

  always_ff @(posedge clk) begin
    if (start && is_first) begin
      first_row_block <= next_row_block;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_slot <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_row_block <= 1'b0;
    end else begin
      err_row_block <= start & !is_first & (next_row_block != first_row_block);
    end
  end

  // Release in the cycle after the last row read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_slot  <= '0;
    end else begin
      rel_valid <= last_issue;
      if (last_issue) begin
        rel_slot <= current_slot;
      end
    end
  end

  // Abort: finish the started tile's reads, then clear
  assign clear = aborting & !reading & !pipe_busy;
  assign flush = clear | job_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborting   <= 1'b0;
      abort_done <= 1'b0;
    end else begin
      abort_done <= clear;
      if (job_abort) begin
        aborting <= 1'b1;
      end else if (clear) begin
        aborting <= 1'b0;
      end
    end
  end

  // Status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      head <= '0;
    end else begin
      idle <= !(|held) & !reading & !pipe_busy & drain_empty & !aborting & !job_abort & !write_busy;
      head <= head_q;
    end
  end

endmodule
