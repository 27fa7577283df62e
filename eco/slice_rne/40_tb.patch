diff --git a/tb/bench.mk b/tb/bench.mk
index ddbf5d7..cbd74ce 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -91,4 +91,4 @@ bench-sim: $(BENCH_LIST)
 # Regenerate the FP32 vectors and check that they match the committed file
 bench-vectors:
 	python3 tests/cases/gen_fp32_vectors.py
-	git diff --exit-code tests/cases/fp32_add_rtz.hex
+	git diff --exit-code tests/cases/fp32_add_rtz.hex tests/cases/fp32_add_rne.hex
diff --git a/tb/wse_tb.sv b/tb/wse_tb.sv
index 46cf8b6..375d14e 100644
--- a/tb/wse_tb.sv
+++ b/tb/wse_tb.sv
@@ -645,6 +645,7 @@ module wse_tb;
     act_model = new();
     $display("run %s, seed %0d, clk period %0.4f ns", run_name, seed, period);
     check_model();
+    use_nearest_even();
     power_on();
     run_selected(run_name);
     wait_cycles(20);
diff --git a/tb/wse_tb_rounding.svh b/tb/wse_tb_rounding.svh
new file mode 100644
index 0000000..0caa1c1
--- /dev/null
+++ b/tb/wse_tb_rounding.svh
@@ -0,0 +1,181 @@
+// Accumulation rounded to nearest even
+
+  // Check the model's nearest-even addition, then accumulate with it
+  logic [95:0] nearest_even_vectors [0:8191];
+
+  task automatic use_nearest_even();
+    int count;
+    int wrong;
+    for (int i = 0; i < 8192; i++) begin
+      nearest_even_vectors[i] = '1;
+    end
+    $readmemh("tests/cases/fp32_add_rne.hex", nearest_even_vectors);
+    count = 0;
+    wrong = 0;
+    for (int i = 0; i < 8192; i++) begin
+      logic [31:0] sum;
+      if (nearest_even_vectors[i] === '1) begin
+        break;
+      end
+      count++;
+      sum = fp32_add(nearest_even_vectors[i][95:64], nearest_even_vectors[i][63:32], ROUND_NEAREST_EVEN);
+      if (sum !== nearest_even_vectors[i][31:0]) begin
+        wrong++;
+        if (wrong <= 5) begin
+          fail($sformatf("model: %08h + %08h gave %08h to nearest even, expected %08h",
+                         nearest_even_vectors[i][95:64], nearest_even_vectors[i][63:32], sum, nearest_even_vectors[i][31:0]));
+        end
+      end
+    end
+    if (count < 1000) begin
+      fail($sformatf("model: only %0d FP32 vectors read from tests/cases/fp32_add_rne.hex", count));
+    end
+    $display("model: %0d FP32 nearest-even addition vectors, %0d wrong", count, wrong);
+    accumulation_rounding = ROUND_NEAREST_EVEN;
+  endtask
+
+  // Operand pairs of the rounding phase: tile 0's row sum, then tile 1's
+  localparam int ROUNDING_PAIRS = 32;
+
+  localparam logic [63:0] ROUNDING_OPERANDS [ROUNDING_PAIRS] = '{
+    // Ties with an even and with an odd significand, both signs
+    {32'h3F80_0000, 32'h3380_0000},
+    {32'h3F80_0001, 32'h3380_0000},
+    {32'hBF80_0000, 32'hB380_0000},
+    {32'hBF80_0001, 32'hB380_0000},
+    {32'h3F80_0001, 32'h3F80_0000},
+    {32'h3F80_0003, 32'h3F80_0000},
+    {32'h0100_0000, 32'h0080_0001},
+    {32'h0100_0001, 32'h0080_0001},
+    // Ties left by a subtraction
+    {32'h4000_0001, 32'hB400_0000},
+    {32'h4000_0002, 32'hB400_0000},
+    {32'h3F80_0000, 32'hB300_0000},
+    // Above and below the halfway point
+    {32'h3F80_0000, 32'h33C0_0000},
+    {32'h3F80_0001, 32'h337F_FFFF},
+    {32'h3F80_0000, 32'h3380_0001},
+    {32'h3F80_0000, 32'hB380_0001},
+    {32'h3F80_0000, 32'h2F80_0000},
+    // Carry out of the significand into the exponent
+    {32'h3FFF_FFFF, 32'h3380_0000},
+    {32'h3FFF_FFFF, 32'h33C0_0000},
+    {32'hBFFF_FFFF, 32'hB3C0_0000},
+    // Up to the largest finite value and past it
+    {32'h7F7F_FFFD, 32'h7300_0000},
+    {32'h7F7F_FFFE, 32'h7300_0000},
+    {32'h7F7F_FFFE, 32'h7340_0000},
+    {32'h7F7F_FFFF, 32'h72FF_FFFF},
+    {32'h7F7F_FFFF, 32'h7300_0000},
+    {32'hFF7F_FFFF, 32'hF340_0000},
+    {32'h7F00_0000, 32'h7F00_0000},
+    // Either side of the flush boundary
+    {32'h0100_0000, 32'h8080_0000},
+    {32'h0100_0000, 32'h8080_0001},
+    {32'h0080_0001, 32'h8080_0000},
+    {32'h8080_0001, 32'h0080_0000},
+    // Cancellation
+    {32'h3F80_0000, 32'hBF80_0000},
+    {32'h3F80_0001, 32'hBF80_0000}
+  };
+
+  // Every activation is a power of two, 2^-6 in MX block 0 and 2^-8 less in
+  // each later block, so a row's blocks land on bytes 2, 1 and 0 of its
+  // significand when all four scales equal the wanted exponent.
+  function automatic logic [15:0] rounding_activation(input int block);
+    return {1'b0, 8'(121 - 8 * block), 7'h0};
+  endfunction
+
+  task automatic load_rounding_vector();
+    logic [255:0] vector [$];
+    make_vector(16, DATA_TYPICAL, vector);
+    for (int a = 0; a < 256; a++) begin
+      vector[a / 16][16 * (a % 16) +: 16] = rounding_activation((a / BLOCK_SIZE) % BLOCKS);
+    end
+    u_act.queue_load(vector, 1'b1);
+    wait_load("rounding vector");
+  endtask
+
+  // Build a row whose row sum is exactly value, which must be finite and
+  // normal. Block j adds up byte 2 - j of the significand from the E2M1
+  // magnitudes, largest first, and block 3 stays zero.
+  function automatic void rounding_row(input logic [31:0] value, output logic [511:0] row,
+                                       output logic [31:0] scales);
+    int unsigned magnitudes [8] = '{0, 1, 2, 3, 4, 6, 8, 12};
+    logic [23:0] significand;
+    significand = {1'b1, value[22:0]};
+    row = '0;
+    for (int j = 0; j < 3; j++) begin
+      int remaining;
+      int lane;
+      remaining = significand[8 * (2 - j) +: 8];
+      lane = 0;
+      while (remaining > 0) begin
+        int code;
+        code = 7;
+        while (magnitudes[code] > remaining) begin
+          code--;
+        end
+        row[4 * (BLOCK_SIZE * j + lane) +: 4] = {value[31], 3'(code)};
+        remaining -= magnitudes[code];
+        lane++;
+      end
+    end
+    scales = {4{value[30:23]}};
+  endfunction
+
+  // A random normal operand, and a second one up to 26 binades below it.
+  // Half of the second operands have their bits below the first's last
+  // place set to exactly one half of it.
+  function automatic logic [63:0] random_rounding_pair();
+    logic [31:0] first;
+    logic [31:0] second;
+    int distance;
+    first = {stimulus_random.below(2) == 1, 8'(stimulus_random.range(2, 253)), 23'(stimulus_random.below(1 << 23))};
+    distance = stimulus_random.range(0, 26);
+    second = {stimulus_random.below(2) == 1, 8'(first[30:23] > distance ? first[30:23] - distance : 1),
+              23'(stimulus_random.below(1 << 23))};
+    if (distance > 0 && distance < 24 && stimulus_random.chance(50)) begin
+      second[22:0] = (second[22:0] >> distance << distance) | (23'(1) << (distance - 1));
+    end
+    return {first, second};
+  endfunction
+
+  // Rounding cases through the row sums of both tiles of a row block, C = 2
+  task automatic run_rounding_cases();
+    wse_job job;
+    note("numerics: ties, carries, saturation and flush of the nearest-even accumulation, C = 2");
+    load_rounding_vector();
+    start_job(2, 1'b0, job);
+    for (int s = 0; s < SLICES; s++) begin
+      wse_tile tiles [2];
+      for (int n = 0; n < 2; n++) begin
+        tiles[n] = make_tile(job, s, n, 15000, DATA_TYPICAL);
+      end
+      for (int r = 0; r < ROWS; r++) begin
+        int index;
+        logic [63:0] pair;
+        index = ROWS * s + r;
+        pair = (index < ROUNDING_PAIRS) ? ROUNDING_OPERANDS[index]
+             : (index < 2 * ROUNDING_PAIRS) ? {ROUNDING_OPERANDS[index - ROUNDING_PAIRS][31:0],
+                                               ROUNDING_OPERANDS[index - ROUNDING_PAIRS][63:32]}
+             : random_rounding_pair();
+        for (int n = 0; n < 2; n++) begin
+          logic [31:0] operand;
+          logic [31:0] sum;
+          operand = pair[32 * (1 - n) +: 32];
+          rounding_row(operand, tiles[n].rows[r], tiles[n].scales[r]);
+          sum = row_sum(tiles[n].rows[r], tiles[n].scales[r], job.column_block[n]);
+          if (sum !== operand) begin
+            fail($sformatf("bench: rounding row for %08h has the row sum %08h", operand, sum));
+          end
+        end
+      end
+      for (int n = 0; n < 2; n++) begin
+        job.add(tiles[n]);
+        stack_queue[stimulus_random.below(STACKS)].push_back(tiles[n]);
+      end
+    end
+    wait_job_done(3000, "numerics rounding");
+    check_job_end(job, "numerics rounding");
+  endtask
diff --git a/tb/wse_tb_runs.svh b/tb/wse_tb_runs.svh
index c775a31..943e63a 100644
--- a/tb/wse_tb_runs.svh
+++ b/tb/wse_tb_runs.svh
@@ -1443,6 +1443,8 @@
     queue_random_job(job, counts, 13000, DATA_TYPICAL);
     wait_job_done(3000, "numerics NaN activations");
     check_job_end(job, "numerics NaN activations");
+
+    run_rounding_cases();
   endtask
 
   // Finite activations over the whole exponent range
@@ -1577,3 +1579,4 @@
   endtask
 
   `include "wse_tb_protocol.svh"
+  `include "wse_tb_rounding.svh"
diff --git a/tests/unit/slice/tb_slice.sv b/tests/unit/slice/tb_slice.sv
index 2b49a64..5c58680 100644
--- a/tests/unit/slice/tb_slice.sv
+++ b/tests/unit/slice/tb_slice.sv
@@ -727,6 +727,10 @@ module tb_slice;
     cblocks    = 1;
     tests_passed = 0;
     tests_failed = 0;
+`ifdef REAL_DATAPATH
+    // The changed slice rounds each row's accumulation to nearest, ties to even
+    wse_model_pkg::accumulation_rounding = wse_model_pkg::ROUND_NEAREST_EVEN;
+`endif
 
     test_fed(4, 16);
     test_fed(1, 12);
