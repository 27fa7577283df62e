// Patterns shared by the top unit test and its slice stub

package wse_top_tb_pkg;

  typedef struct {
    logic [15:0] row_block;
    logic [15:0] sequence_number;
    logic [1:0]  stack;
    logic [3:0]  slot;
  } tile_info_t;

  // Beat 0 carries the header, later beats a pattern of the tile and beat
  function automatic logic [511:0] tile_beat(logic [1:0] slice, logic [3:0] slot, logic [15:0] row_block,
                                             logic [15:0] sequence_number, int beat);
    logic [511:0] value;
    if (beat == 0) begin
      value = '0;
      value[1:0]   = slice;
      value[5:2]   = slot;
      value[21:6]  = row_block;
      value[37:22] = sequence_number;
      value[511:480] = 32'hA5A5_0000 | 32'(sequence_number);
      return value;
    end
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = {sequence_number, 2'(slice), 6'(beat), 4'(w), 4'(slot)} ^ (32'(row_block) << 7);
    end
    return value;
  endfunction

  // Activation k of the loaded vector
  function automatic logic [15:0] activation(int index, int generation);
    return 16'(index * 40503 + generation * 7919 + 16'h1234);
  endfunction

  // Result beat b of a row block
  function automatic logic [63:0] result_beat(logic [1:0] slice, logic [15:0] row_block, logic [15:0] sequence_number, int beat);
    return {row_block, sequence_number, 8'(beat), 6'(slice), 2'b10, 16'hC0DE ^ 16'(beat * 3)};
  endfunction

  // Result packets the stubs have sent, per slice, for the output checker
  logic [63:0] sent_results [4][$];
  logic [15:0] sent_row_blocks [4][$];

  // Activation generation loaded into each buffer, for the stub's checker
  int active_generation;

  // Cycle at which beat 0 of a tile was taken at the pin and reached the
  // slice input register, keyed by slice and sequence number
  int pin_cycle [int];
  int slice_cycle [int];

endpackage
