diff --git a/rtl/top/wse_slice_arbiter.sv b/rtl/top/wse_slice_arbiter.sv
index be5bfb3..a797f8c 100644
--- a/rtl/top/wse_slice_arbiter.sv
+++ b/rtl/top/wse_slice_arbiter.sv
@@ -17,12 +17,23 @@ module wse_slice_arbiter (
   logic       busy;
   logic [3:0] owner;
 
+  // Round-robin pointer
+  // A pointer p is held as the mask of stacks p to 3, all low for p = 0, so
+  // that the grant reads it straight from flops.
+  logic [3:1] pointer_mask;
+
+  logic [3:0] masked;
+  logic [3:0] masked_winner;
+  logic [3:0] lowest_winner;
   logic [3:0] winner;
   logic       owner_ends;
 
-  // Grant the lowest numbered stack waiting with a beat 0
-  assign winner = request & ~(request - 4'd1);
-  assign grant  = (busy || job_abort) ? 4'd0 : winner;
+  // Grant the first stack waiting with a beat 0 from the pointer on
+  assign masked        = request & {pointer_mask, 1'b0};
+  assign masked_winner = masked & ~(masked - 4'd1);
+  assign lowest_winner = request & ~(request - 4'd1);
+  assign winner        = (|masked) ? masked_winner : lowest_winner;
+  assign grant         = (busy || job_abort) ? 4'd0 : winner;
 
   // The owner keeps the data path for the rest of its tile
   assign select     = busy ? owner : grant;
@@ -36,6 +47,15 @@ module wse_slice_arbiter (
     end
   end
 
+  // Move the pointer past the granted stack
+  always_ff @(posedge clk) begin
+    if (!rst_n || job_abort) begin
+      pointer_mask <= 3'd0;
+    end else if (|grant) begin
+      pointer_mask <= {|grant[2:0], |grant[1:0], grant[0]};
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy  <= 1'b0;
@@ -75,6 +95,10 @@ module wse_slice_arbiter (
   // Only the owner sends or cuts, and a stack never asks twice
   assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) ((send | cut) & ~owner) == 4'd0);
   assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (request_set & request) == 4'd0);
+
+  // No grant during a tile, and the owner holds until its tile ends
+  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) busy |-> (grant == 4'd0));
+  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (busy && !owner_ends) |=> (busy && owner == $past(owner)));
 `endif
 
 endmodule
