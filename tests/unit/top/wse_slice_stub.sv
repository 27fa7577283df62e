// Slice stand-in for the top unit test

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
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import wse_top_tb_pkg::*;

  // Which slice this is, from the instance name
  int slice_number;
  initial begin
    string path;
    path = $sformatf("%m");
    slice_number = path.getc(path.len() - 1) - "0";
  end

  // Pin registers
  logic         rst_q;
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
    rst_q         <= rst_n;
    in_valid_q    <= in_valid;
    in_first_q    <= in_first;
    in_cut_q      <= in_cut;
    in_data_q     <= in_data;
    act_valid_q   <= act_valid;
    act_data_q    <= act_data;
    res_credit_q  <= res_credit;
    job_start_q   <= job_start;
    job_abort_q   <= job_abort;
    job_cblocks_q <= job_cblocks;
  end

  // Test knobs and counters
  bit  consume_activations = 1;
  int  release_delay = 40;
  int  cycle;
  int  tiles_received;
  int  tiles_cut;
  int  beats_received;
  int  activation_beats;
  int  activation_errors;
  int  tile_errors;
  int  first_beat_cycle [$];
  int  release_cycle [$];

  // Tile reception
  bit          receiving;
  int          beat;
  logic [1:0]  tile_slice;
  logic [3:0]  tile_slot;
  logic [15:0] tile_row_block;
  logic [15:0] tile_sequence;
  bit [13:0]   slot_held;

  typedef struct {
    int          ready_cycle;
    logic [3:0]  slot;
    logic [15:0] row_block;
    logic [15:0] sequence_number;
  } done_tile_t;

  done_tile_t done_tiles [$];
  logic [63:0] result_queue [$];
  logic [15:0] result_block_queue [$];
  bit          result_last_queue [$];

  // Activation check
  int  act_block;
  int  act_beat;
  int  act_held;
  int  credit_delay [$];
  int  res_credits;
  int  abort_countdown;
  bit  aborting;

  assign scan_out      = 8'd0;
  assign err_slot_held = 1'b0;
  assign err_seq_below = 1'b0;
  assign err_seq_dup   = 1'b0;
  assign err_row_block = 1'b0;
  assign err_stack     = 2'd0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_q) begin
      receiving      <= 0;
      slot_held      <= '0;
      done_tiles.delete();
      result_queue.delete();
      result_block_queue.delete();
      result_last_queue.delete();
      res_credits    <= 8;
      act_held       <= 0;
      act_block      <= 0;
      act_beat       <= 0;
      credit_delay.delete();
      rel_valid      <= 0;
      rel_slot       <= 0;
      res_valid      <= 0;
      res_last       <= 0;
      res_data       <= '0;
      res_row_block  <= '0;
      act_credit     <= 0;
      abort_done     <= 0;
      head           <= 0;
      aborting       <= 0;
      abort_countdown <= 0;
    end else begin
      rel_valid  <= 0;
      abort_done <= 0;

      // Tiles
      if (in_cut_q) begin
        if (!receiving) begin
          $error("slice %0d: cut without a tile", slice_number);
          tile_errors++;
        end
        receiving <= 0;
        slot_held[tile_slot] <= 0;
        tiles_cut++;
      end
      if (in_valid_q) begin
        beats_received++;
        if (in_first_q) begin
          if (receiving && !in_cut_q) begin
            $error("slice %0d: beat 0 inside a tile", slice_number);
            tile_errors++;
          end
          tile_slice     = in_data_q[1:0];
          tile_slot      = in_data_q[5:2];
          tile_row_block = in_data_q[21:6];
          tile_sequence  = in_data_q[37:22];
          if (int'(tile_slice) != slice_number) begin
            $error("slice %0d: tile for slice %0d", slice_number, tile_slice);
            tile_errors++;
          end
          if (in_data_q != tile_beat(tile_slice, tile_slot, tile_row_block, tile_sequence, 0)) begin
            $error("slice %0d: header beat damaged", slice_number);
            tile_errors++;
          end
          if (slot_held[tile_slot]) begin
            $error("slice %0d: slot %0d already held", slice_number, tile_slot);
            tile_errors++;
          end
          slot_held[tile_slot] <= 1;
          receiving <= 1;
          beat <= 1;
          first_beat_cycle.push_back(cycle);
          slice_cycle[65536 * slice_number + int'(in_data_q[37:22])] = cycle - 1;
        end else begin
          if (!receiving) begin
            $error("slice %0d: beat outside a tile", slice_number);
            tile_errors++;
          end else if (in_data_q != tile_beat(tile_slice, tile_slot, tile_row_block, tile_sequence, beat)) begin
            $error("slice %0d: beat %0d of sequence %0d damaged", slice_number, beat, tile_sequence);
            tile_errors++;
          end
          beat <= beat + 1;
          if (beat == 35) begin
            receiving <= 0;
            tiles_received++;
            done_tiles.push_back('{cycle + release_delay, tile_slot, tile_row_block, tile_sequence});
          end
        end
      end

      // Release one finished tile per cycle and queue its result packet
      if (done_tiles.size() != 0 && done_tiles[0].ready_cycle <= cycle) begin
        rel_valid <= 1;
        rel_slot  <= done_tiles[0].slot;
        slot_held[done_tiles[0].slot] <= 0;
        release_cycle.push_back(cycle);
        head <= head + 1;
        if (!aborting) begin
          for (int b = 0; b < 16; b++) begin
            result_queue.push_back(result_beat(2'(slice_number), done_tiles[0].row_block, done_tiles[0].sequence_number, b));
            result_block_queue.push_back(done_tiles[0].row_block);
            result_last_queue.push_back(b == 15);
          end
        end
        void'(done_tiles.pop_front());
      end

      // Results under credit
      res_valid <= 0;
      res_last  <= 0;
      if (result_queue.size() != 0 && res_credits + int'(res_credit_q) > 0) begin
        res_valid     <= 1;
        res_data      <= result_queue[0];
        res_row_block <= result_block_queue[0];
        res_last      <= result_last_queue[0];
        sent_results[slice_number].push_back(result_queue[0]);
        sent_row_blocks[slice_number].push_back(result_block_queue[0]);
        void'(result_queue.pop_front());
        void'(result_block_queue.pop_front());
        void'(result_last_queue.pop_front());
        res_credits <= res_credits + int'(res_credit_q) - 1;
      end else begin
        res_credits <= res_credits + int'(res_credit_q);
      end
      if (res_credits + int'(res_credit_q) > 8) begin
        $error("slice %0d: more than 8 result credits", slice_number);
      end

      // Activations
      act_credit <= 0;
      if (job_start_q || job_abort_q) begin
        act_block <= 0;
        act_beat  <= 0;
        act_held  <= 0;
        credit_delay.delete();
      end else begin
        if (act_valid_q) begin
          logic [63:0] expected;
          for (int k = 0; k < 4; k++) begin
            expected[16*k +: 16] = activation(128 * act_block + 4 * act_beat + k, active_generation);
          end
          if (act_data_q != expected) begin
            $error("slice %0d: activation beat %0d of block %0d is %h, expected %h", slice_number, act_beat, act_block, act_data_q, expected);
            activation_errors++;
          end
          activation_beats++;
          if (act_beat == 31) begin
            act_beat  <= 0;
            act_block <= (act_block + 1 == int'(job_cblocks_q)) ? 0 : act_block + 1;
          end else begin
            act_beat <= act_beat + 1;
          end
        end
        if (act_held + int'(act_valid_q) > 8) begin
          $error("slice %0d: activation FIFO overrun", slice_number);
          activation_errors++;
        end
        if (consume_activations && act_held + int'(act_valid_q) > 0) begin
          act_credit <= 1;
          act_held   <= act_held + int'(act_valid_q) - 1;
        end else begin
          act_held <= act_held + int'(act_valid_q);
        end
      end

      // Job control
      if (job_start_q) begin
        head <= 0;
      end
      if (job_abort_q) begin
        aborting        <= 1;
        abort_countdown <= 20;
        receiving       <= 0;
      end else if (aborting) begin
        if (abort_countdown == 0 && done_tiles.size() == 0) begin
          aborting   <= 0;
          abort_done <= 1;
          head       <= 0;
        end else if (abort_countdown != 0) begin
          abort_countdown <= abort_countdown - 1;
        end
      end
    end
  end

  assign idle = !receiving && done_tiles.size() == 0 && result_queue.size() == 0 && !aborting && !res_valid;

endmodule
