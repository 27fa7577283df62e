diff --git a/doc/specification.rst b/doc/specification.rst
index 8bbbdf4..c99f172 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -70,8 +70,9 @@ Numerics
 --------
 
 The datapath is bit-exact with the reference model (``model/wse_model_pkg.sv``).
-Every intermediate value below is an integer, and every shift that drops bits
-truncates the magnitude (rounds toward zero) before the sign is applied.
+Up to the accumulation, every intermediate value below is an integer, and
+every shift that drops bits truncates the magnitude (rounds toward zero) before
+the sign is applied.
 
 Element and activation decode
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -126,11 +127,26 @@ Accumulation
 
 Each row has an FP32 accumulator. The first tile of a row block adds its row
 sum to +0.0, each later tile adds it to the accumulator, and the last tile's
-sum is the row's result. The addition is IEEE 754 binary32 addition rounded
-toward zero, with these departures: a result below 2^-126 in magnitude is
-+0.0, an exact zero result is +0.0, and a result of 2^128 or more in
-magnitude is the largest finite value of its sign. Neither operand is ever a
-subnormal, an infinity or -0.0.
+sum is the row's result. Neither operand is ever a subnormal, an infinity or
+-0.0.
+
+The addition is IEEE 754 binary32 addition rounded to nearest, ties to even.
+The exact sum of the two operands is rounded to 24 significant bits with an
+unbounded exponent. A sum that lies exactly halfway between two such values
+takes the one with the even significand. When rounding carries out of the
+significand, the significand becomes 2^23 and the exponent rises by one.
+
+The result departs from IEEE 754 in three cases, all judged on the rounded
+value:
+
+- An exact zero sum is +0.0.
+- A rounded value below 2^-126 in magnitude is +0.0. A sum just below 2^-126
+  that rounds up to 2^-126 gives 2^-126 (0x00800000 or 0x80800000).
+- A rounded value of 2^128 or more in magnitude is the largest finite value of
+  its sign. A sum below 2^128 that rounds up to 2^128 is therefore saturated.
+
+Only the accumulation rounds to nearest. The conversion of the row sum to FP32
+truncates, as given in Conversion to FP32.
 
 Special values
 ~~~~~~~~~~~~~~
