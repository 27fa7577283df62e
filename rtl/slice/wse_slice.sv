// Slice partition

module wse_slice #(
  parameter int LANES = 128
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_cut,
  input  logic [511:0] in_data,

  input  logic         act_valid,
  input  logic [63:0]  act_data,
  output logic         act_credit,

  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         res_last,
  output logic [15:0]  res_row_block,
  input  logic         res_credit,

  output logic         rel_valid,
  output logic [3:0]   rel_slot,

  input  logic         job_start,
  input  logic         job_abort,
  input  logic [6:0]   job_cblocks,
  output logic         abort_done,
  output logic         idle,
  output logic [15:0]  head,

  output logic         err_slot_held,
  output logic         err_seq_below,
  output logic         err_seq_dup,
  output logic         err_row_block,
  output logic [1:0]   err_stack,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset pipeline: boundary, distribution, one register per unit
  logic reset_boundary;
  logic reset_spread;
  logic reset_pins;
  logic reset_write;
  logic reset_slots;
  logic reset_rob;
  logic reset_act;
  logic reset_drain;
  logic reset_datapath;

  always_ff @(posedge clk) begin
    reset_boundary <= rst_n;
    reset_spread   <= reset_boundary;
    reset_pins     <= reset_spread;
    reset_write    <= reset_spread;
    reset_slots    <= reset_spread;
    reset_rob      <= reset_spread;
    reset_act      <= reset_spread;
    reset_drain    <= reset_spread;
    reset_datapath <= reset_spread;
  end

  // Input registers at the pins
  logic         in_valid_q;
  logic         in_first_q;
  logic         in_cut_q;
  logic [511:0] in_data_q;
  logic         act_valid_q;
  logic [63:0]  act_data_q;
  logic         res_credit_q;
  logic         job_start_q;
  logic         job_abort_q;
  logic [6:0]   job_cblocks_q;

  always_ff @(posedge clk) begin
    if (!reset_pins) begin
      in_valid_q   <= 1'b0;
      in_first_q   <= 1'b0;
      in_cut_q     <= 1'b0;
      act_valid_q  <= 1'b0;
      res_credit_q <= 1'b0;
      job_start_q  <= 1'b0;
      job_abort_q  <= 1'b0;
    end else begin
      in_valid_q   <= in_valid;
      in_first_q   <= in_first;
      in_cut_q     <= in_cut;
      act_valid_q  <= act_valid;
      res_credit_q <= res_credit;
      job_start_q  <= job_start;
      job_abort_q  <= job_abort;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q     <= in_data;
    act_data_q    <= act_data;
    job_cblocks_q <= job_cblocks;
  end

  // Unit connections
  logic              header_valid;
  logic              hold_set;
  logic [3:0]        hold_slot;
  logic [15:0]       hold_seq;
  logic [15:0]       hold_row_block;
  logic              hold_clear;
  logic [3:0]        clear_slot;
  logic              scales_done;
  logic              tile_done;
  logic [3:0]        done_slot;
  logic              write_valid;
  logic              write_group;
  logic [7:0]        write_address;
  logic              write_busy;
  logic [13:0]       slot_held;
  logic [13:0][15:0] slot_seq;
  logic [15:0]       head_count;

  logic              start;
  logic [7:0]        start_address;
  logic              start_first;
  logic              start_last;
  logic [15:0]       start_row_block;
  logic              next_valid;
  logic [7:0]        next_address;
  logic              aborting;
  logic              clear;
  logic              flush;

  logic              read_ready;
  logic              scales_ready;
  logic              last_issue;
  logic              reading;
  logic              pipe_busy;
  logic              copy;
  logic              act_ready;
  logic              drain_free;
  logic              drain_empty;

  logic              row_valid;
  logic [1:0]        row_pass;
  logic [4:0]        row_index;
  logic [511:0]      row_elements;
  logic [31:0]       row_scales;
  logic              row_first_tile;
  logic              row_last_tile;
  logic [15:0]       row_block;
  logic [2047:0]     activations;
  logic              result_valid;
  logic [4:0]        result_row;
  logic [31:0]       result_value;
  logic [15:0]       result_row_block;

  wse_slice_wr u_wr (
    .clk            (clk),
    .rst_n          (reset_write),
    .beat_valid     (in_valid_q),
    .beat_first     (in_first_q),
    .beat_cut       (in_cut_q),
    .beat_header    (in_data_q[37:2]),
    .aborting       (aborting),
    .slot_held      (slot_held),
    .slot_seq       (slot_seq),
    .head           (head_count),
    .header_valid   (header_valid),
    .hold_set       (hold_set),
    .hold_slot      (hold_slot),
    .hold_seq       (hold_seq),
    .hold_row_block (hold_row_block),
    .hold_clear     (hold_clear),
    .clear_slot     (clear_slot),
    .scales_done    (scales_done),
    .tile_done      (tile_done),
    .done_slot      (done_slot),
    .write_valid    (write_valid),
    .write_group    (write_group),
    .write_address  (write_address),
    .busy           (write_busy),
    .err_slot_held  (err_slot_held),
    .err_seq_below  (err_seq_below),
    .err_seq_dup    (err_seq_dup),
    .err_stack      (err_stack)
  );

  wse_slot_ctrl u_slot_ctrl (
    .clk             (clk),
    .rst_n           (reset_slots),
    .job_start       (job_start_q),
    .job_abort       (job_abort_q),
    .job_cblocks     (job_cblocks_q),
    .header_valid    (header_valid),
    .hold_set        (hold_set),
    .hold_slot       (hold_slot),
    .hold_seq        (hold_seq),
    .hold_row_block  (hold_row_block),
    .hold_clear      (hold_clear),
    .clear_slot      (clear_slot),
    .scales_done     (scales_done),
    .tile_done       (tile_done),
    .done_slot       (done_slot),
    .write_busy      (write_busy),
    .read_ready      (read_ready),
    .scales_ready    (scales_ready),
    .last_issue      (last_issue),
    .reading         (reading),
    .pipe_busy       (pipe_busy),
    .act_ready       (act_ready),
    .drain_free      (drain_free),
    .drain_empty     (drain_empty),
    .slot_held       (slot_held),
    .slot_seq        (slot_seq),
    .head_count      (head_count),
    .start           (start),
    .start_address   (start_address),
    .start_first     (start_first),
    .start_last      (start_last),
    .start_row_block (start_row_block),
    .next_valid      (next_valid),
    .next_address    (next_address),
    .aborting        (aborting),
    .clear           (clear),
    .flush           (flush),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .abort_done      (abort_done),
    .idle            (idle),
    .head            (head),
    .err_row_block   (err_row_block)
  );

  wse_rob #(
    .LANES (LANES)
  ) u_rob (
    .clk             (clk),
    .rst_n           (reset_rob),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_group     (write_group),
    .write_address   (write_address),
    .write_data      (in_data_q),
    .start           (start),
    .start_address   (start_address),
    .start_first     (start_first),
    .start_last      (start_last),
    .start_row_block (start_row_block),
    .next_valid      (next_valid),
    .next_address    (next_address),
    .clear           (clear),
    .read_ready      (read_ready),
    .scales_ready    (scales_ready),
    .last_issue      (last_issue),
    .reading         (reading),
    .pipe_busy       (pipe_busy),
    .copy            (copy),
    .row_valid       (row_valid),
    .row_pass        (row_pass),
    .row_index       (row_index),
    .row_elements    (row_elements),
    .row_scales      (row_scales),
    .row_first_tile  (row_first_tile),
    .row_last_tile   (row_last_tile),
    .row_block       (row_block)
  );

  wse_act_reg u_act_reg (
    .clk         (clk),
    .rst_n       (reset_act),
    .scan_en     (scan_en),
    .beat_valid  (act_valid_q),
    .beat_data   (act_data_q),
    .aborting    (aborting),
    .flush       (flush),
    .copy        (copy),
    .act_ready   (act_ready),
    .act_credit  (act_credit),
    .activations (activations)
  );

  wse_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk              (clk),
    .rst_n            (reset_datapath),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_pass         (row_pass),
    .row_index        (row_index),
    .row_elements     (row_elements),
    .row_scales       (row_scales),
    .row_first_tile   (row_first_tile),
    .row_last_tile    (row_last_tile),
    .row_block        (row_block),
    .activations      (activations),
    .result_valid     (result_valid),
    .result_row       (result_row),
    .result_value     (result_value),
    .result_row_block (result_row_block)
  );

  wse_drain u_drain (
    .clk              (clk),
    .rst_n            (reset_drain),
    .scan_en          (scan_en),
    .reserve          (start & start_last),
    .result_valid     (result_valid),
    .result_row       (result_row),
    .result_value     (result_value),
    .result_row_block (result_row_block),
    .res_credit       (res_credit_q),
    .drain_free       (drain_free),
    .drain_empty      (drain_empty),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_last         (res_last),
    .res_row_block    (res_row_block)
  );

endmodule
