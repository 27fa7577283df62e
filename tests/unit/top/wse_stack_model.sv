// Stack model for the top unit test

module wse_stack_model #(
  parameter int STACK = 0
) (
  input  logic         clk,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic         rx_first,
  output logic [511:0] rx_data,
  input  logic [3:0]   crd_valid,
  input  logic [15:0]  crd_slot,
  input  logic         crd_init
);

  import wse_top_tb_pkg::*;

  typedef struct {
    int          slice;
    int          slot;
    logic [15:0] row_block;
    logic [15:0] sequence_number;
    int          length;
    bit          use_credit;
  } tile_t;

  tile_t tiles [$];

  // Credits held per slice and slot
  bit [13:0] credit [4];
  int  grants;
  int  returns;
  int  init_cycles [$];
  int  credit_errors;
  int  cycle;
  int  return_cycles [$];
  int  first_beat_cycles [$];
  int  stall_cycles;
  bit  measure_stalls;
  bit  hold_off;

  // Send state
  bit          sending;
  tile_t       current;
  int          beat;

  initial begin
    rx_valid = 0;
    rx_first = 0;
    rx_data  = '0;
  end

  // Credits from the block
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (crd_init && crd_valid == 4'd0) begin
      $error("stack %0d: crd_init without a credit", STACK);
      credit_errors++;
    end
    for (int s = 0; s < 4; s++) begin
      if (crd_valid[s]) begin
        int slot;
        slot = int'(crd_slot[4*s +: 4]);
        if (slot > 13 || slot % 4 != STACK) begin
          $error("stack %0d: credit for slot %0d of slice %0d", STACK, slot, s);
          credit_errors++;
        end else if (crd_init) begin
          credit[s][slot] = 1;
          grants++;
        end else begin
          if (credit[s][slot]) begin
            $error("stack %0d: credit for slot %0d of slice %0d returned twice", STACK, slot, s);
            credit_errors++;
          end
          credit[s][slot] = 1;
          returns++;
          return_cycles.push_back(cycle);
        end
      end
    end
    if (crd_init) begin
      init_cycles.push_back(cycle);
    end
  end

  // Pick a held slot of the tile's slice
  function automatic int free_slot(int slice);
    for (int k = 0; k < 14; k++) begin
      if (credit[slice][k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Beats go out back to back, each held until it is taken
  always @(posedge clk) begin
    if (rx_valid && !rx_ready && measure_stalls) begin
      stall_cycles++;
    end
    if (rx_valid && rx_ready) begin
      if (beat == 0) begin
        first_beat_cycles.push_back(cycle);
        pin_cycle[65536 * current.slice + int'(current.sequence_number)] = cycle;
      end
      beat++;
      if (beat == current.length) begin
        sending = 0;
      end
    end
    if (!sending && tiles.size() != 0 && !hold_off) begin
      tile_t next;
      next = tiles[0];
      if (next.use_credit) begin
        next.slot = free_slot(next.slice);
      end
      if (next.slot >= 0) begin
        if (next.use_credit) begin
          credit[next.slice][next.slot] = 0;
        end
        void'(tiles.pop_front());
        current = next;
        sending = 1;
        beat    = 0;
      end
    end
    if (sending) begin
      rx_valid <= 1;
      rx_first <= beat == 0;
      rx_data  <= tile_beat(2'(current.slice), 4'(current.slot), current.row_block, current.sequence_number, beat);
    end else begin
      rx_valid <= 0;
      rx_first <= 0;
    end
  end

  task automatic add_tile(int slice, logic [15:0] row_block, logic [15:0] sequence_number);
    tiles.push_back('{slice, -1, row_block, sequence_number, 36, 1});
  endtask

  task automatic add_special(int slice, int slot, int length, bit use_credit);
    tiles.push_back('{slice, slot, 16'h0BAD, 16'hFFFF, length, use_credit});
  endtask

  task automatic forget_credits();
    for (int s = 0; s < 4; s++) begin
      credit[s] = '0;
    end
  endtask

endmodule
