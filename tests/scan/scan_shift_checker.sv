// Scan shift pattern and compare

`timescale 1ps / 1ps

module scan_shift_checker #(
  parameter int EXTRA_SHIFTS = 256
) (
  input  logic                                 clk,
  output logic                                 scan_en,
  output logic [scan_chains_pkg::CHAINS-1:0]   scan_in,
  input  logic [scan_chains_pkg::CHAINS-1:0]   scan_out,
  output logic                                 done
);

  import scan_chains_pkg::*;

  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int longest;
  int failed_chains;
  logic expected;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    done = 1'b0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    $display("scan shift: %0d chains, %0d shifts", CHAINS, longest + EXTRA_SHIFTS);

    // Drive a random bit into every chain on each falling edge and compare
    // what leaves it once the first bit can have crossed
    for (int shift = 1; shift <= longest + EXTRA_SHIFTS; shift++) begin
      @(negedge clk);
      if (shift > 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (shift - 1 >= LENGTH[chain]) begin
            expected = pattern[chain][shift - 1 - LENGTH[chain]] ^ INVERT[chain];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              if (mismatched[chain] == 0) begin
                $display("scan shift: chain %0d differs first after shift %0d, %b for %b",
                         chain, shift - 1, scan_out[chain], expected);
              end
              mismatched[chain]++;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][shift - 1];
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d on %s, %0d flops%s, %0d of %0d bits match",
               chain, CLOCK[chain], LENGTH[chain], INVERT[chain] ? " inverting" : "",
               compared[chain] - mismatched[chain], compared[chain]);
      if (mismatched[chain] != 0 || compared[chain] == 0) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("scan shift: PASS");
    end else begin
      $error("scan shift: %0d of %0d chains fail", failed_chains, CHAINS);
      $display("scan shift: FAIL");
    end
    done = 1'b1;
  end

endmodule
