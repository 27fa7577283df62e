diff --git a/rtl/slice/wse_accum.sv b/rtl/slice/wse_accum.sv
index 6235ec2..f48311e 100644
--- a/rtl/slice/wse_accum.sv
+++ b/rtl/slice/wse_accum.sv
@@ -86,19 +86,23 @@ module wse_accum #(
   logic        ordered_subtract;
   logic        ordered_nan;
 
-  logic [24:0] small_field;
-  logic [24:0] lost_mask;
+  logic [25:0] small_field;
+  logic [25:0] small_shifted;
+  logic [25:0] lost_mask;
   logic        aligned_sign;
   logic [7:0]  aligned_exponent;
   logic [23:0] aligned_big;
   logic [24:0] aligned_small;
+  logic        aligned_round;
   logic        aligned_sticky;
   logic        aligned_subtract;
   logic        aligned_nan;
 
-  logic [26:0] big_wide;
-  logic [26:0] small_wide;
+  logic [27:0] big_wide;
+  logic [27:0] small_wide;
+  logic [27:0] add_wide;
   logic [26:0] add_total;
+  logic        add_sticky;
   logic        add_sign;
   logic [7:0]  add_exponent;
   logic        add_nan;
@@ -106,11 +110,14 @@ module wse_accum #(
   logic [4:0]  add_zeros;
   logic [22:0] normalized_fraction;
   logic [9:0]  normalized_exponent;
+  logic        normalized_increment;
   logic        round_sign;
   logic [9:0]  round_exponent;
   logic [22:0] round_fraction;
+  logic        round_increment;
   logic        round_zero;
   logic        round_nan;
+  logic [32:0] rounded;
   logic [31:0] round_value;
 
   // Track valid rows
@@ -291,18 +298,21 @@ module wse_accum #(
     ordered_nan <= operand_nan || (operand_accumulator[30:23] == 8'hFF);
   end
 
-  // Align the smaller significand. A guard bit and a sticky bit are enough
-  // to truncate the exact sum.
+  // Align the smaller significand. Guard, round and sticky bits are needed
+  // because a subtraction can cancel one leading bit, which moves the guard
+  // bit into the significand.
   always_comb begin
-    small_field = {ordered_small, 1'b0};
-    lost_mask = ~({25{1'b1}} << ordered_shift);
+    small_field = {ordered_small, 2'b00};
+    small_shifted = small_field >> ordered_shift;
+    lost_mask = ~({26{1'b1}} << ordered_shift);
   end
 
   always_ff @(posedge clk) begin
     aligned_sign <= ordered_sign;
     aligned_exponent <= ordered_exponent;
     aligned_big <= ordered_big;
-    aligned_small <= small_field >> ordered_shift;
+    aligned_small <= small_shifted[25:1];
+    aligned_round <= small_shifted[0];
     aligned_sticky <= |(small_field & lost_mask);
     aligned_subtract <= ordered_subtract;
     aligned_nan <= ordered_nan;
@@ -310,12 +320,14 @@ module wse_accum #(
 
   // Add or subtract the aligned significands
   always_comb begin
-    big_wide = {1'b0, aligned_big, 2'b00};
-    small_wide = {1'b0, aligned_small, aligned_sticky};
+    big_wide = {1'b0, aligned_big, 3'b000};
+    small_wide = {1'b0, aligned_small, aligned_round, aligned_sticky};
+    add_wide = aligned_subtract ? big_wide - small_wide : big_wide + small_wide;
   end
 
   always_ff @(posedge clk) begin
-    add_total <= aligned_subtract ? big_wide - small_wide : big_wide + small_wide;
+    add_total <= add_wide[27:1];
+    add_sticky <= add_wide[0];
     add_sign <= aligned_sign;
     add_exponent <= aligned_exponent;
     add_nan <= aligned_nan;
@@ -338,26 +350,41 @@ module wse_accum #(
     end
   end
 
-  // Round stage register. It is kept light, with its own slack, so that
-  // rounding to nearest even can add its increment here later.
+  // Decide the rounding from the leading bits. Only a carry or a one bit
+  // cancellation leaves bits below the last place, because any longer
+  // cancellation comes from an exponent difference of 0 or 1 and is exact.
+  always_comb begin
+    if (add_total[26]) begin
+      normalized_increment = add_total[2] && (add_total[3] || add_total[1] || add_total[0] || add_sticky);
+    end else if (add_total[25]) begin
+      normalized_increment = add_total[1] && (add_total[2] || add_total[0] || add_sticky);
+    end else begin
+      normalized_increment = add_total[0] && (add_total[1] || add_sticky);
+    end
+  end
+
+  // Round stage register
   always_ff @(posedge clk) begin
     round_sign <= add_sign;
     round_exponent <= normalized_exponent;
     round_fraction <= normalized_fraction;
+    round_increment <= normalized_increment;
     round_zero <= add_total == 27'd0;
     round_nan <= add_nan;
   end
 
-  // Round toward zero
+  // Round to nearest even. A carry out of the fraction raises the exponent,
+  // and the range checks are made on the rounded exponent.
   always_comb begin
+    rounded = {round_exponent, round_fraction} + 33'(round_increment);
     if (round_nan) begin
       round_value = 32'h7FC00000;
-    end else if (round_zero || round_exponent[9] || (round_exponent == 10'd0)) begin
+    end else if (round_zero || rounded[32] || (rounded[32:23] == 10'd0)) begin
       round_value = 32'd0;
-    end else if (round_exponent >= 10'd255) begin
+    end else if (rounded[32:23] >= 10'd255) begin
       round_value = {round_sign, 31'h7F7FFFFF};
     end else begin
-      round_value = {round_sign, round_exponent[7:0], round_fraction};
+      round_value = {round_sign, rounded[30:0]};
     end
   end
 
