#!/bin/bash
# Slice unit test: lint, then the testbench at 128, 64 and 32 lanes
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/slice/unit
mkdir -p "$out"
files=$(cat tests/unit/slice/files.f)
rtl=$(grep -v tb_slice tests/unit/slice/files.f)
seed=${SEED:-1}
status=0

echo "lint wse_slice"
if ! verilator --lint-only -Wall --top-module wse_slice tests/unit/slice/lint.vlt $rtl; then
  echo "lint failed"
  status=1
fi

for lanes in 128 64 32; do
  echo "build LANES=$lanes"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --top-module tb_slice -GLANES=$lanes -Mdir "$out/lanes$lanes" \
       tests/unit/slice/lint.vlt $files > "$out/build$lanes.log" 2>&1; then
    echo "build failed, see $out/build$lanes.log"
    status=1
    continue
  fi
  echo "run LANES=$lanes seed $seed"
  if ! "$out/lanes$lanes/Vtb_slice" +verilator+seed+$seed | tee "$out/run$lanes.log"; then
    status=1
  fi
  if ! grep -q "^[0-9]* passed, 0 failed" "$out/run$lanes.log"; then
    status=1
  fi
done

exit $status
