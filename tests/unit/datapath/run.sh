#!/bin/bash
# Datapath unit test
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="$root/build/datapath/unit"
status=0

# Take the seed from SEED, and the lane counts from the arguments (the
# planned 128 unless given, for example 128 64 32)
seed="${SEED:-1}"
lane_counts="${*:-128}"

sources=(
  "$root/tb/models/icg_asap7.sv"
  "$root/rtl/common/wse_clock_gate.sv"
  "$root/rtl/slice/wse_lane.sv"
  "$root/rtl/slice/wse_block_reduce.sv"
  "$root/rtl/slice/wse_accum.sv"
  "$root/rtl/slice/wse_datapath.sv"
  "$root/tests/unit/datapath/wse_datapath_ref_pkg.sv"
  "$root/tests/unit/datapath/wse_datapath_tb.sv"
)

for lanes in $lane_counts; do
  folder="$build/lanes$lanes"
  mkdir -p "$folder"
  echo "datapath unit test: building for $lanes lanes"
  verilator --binary --timing --assert -Wno-fatal -Wno-DECLFILENAME -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --timescale 1ns/1ps -GLANES="$lanes" --top-module wse_datapath_tb -j 4 \
    --Mdir "$folder/obj" -o wse_datapath_tb "${sources[@]}" > "$folder/build.log" 2>&1 || {
      echo "datapath unit test: build failed for $lanes lanes, see $folder/build.log"
      status=1
      continue
    }
  echo "datapath unit test: running for $lanes lanes, seed $seed"
  if "$folder/obj/wse_datapath_tb" +seed="$seed" > "$folder/run.log" 2>&1; then
    grep -E "^(rows|row sums|additions|PASS)" "$folder/run.log"
  else
    grep -m 10 -E "ERROR|Assertion|FAIL|%Error" "$folder/run.log" || tail -10 "$folder/run.log"
    echo "datapath unit test: FAIL for $lanes lanes, see $folder/run.log"
    status=1
  fi
done

exit $status
