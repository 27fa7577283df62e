#!/bin/bash
# Slice unit test: lint, then the testbench at 128, 64 and 32 lanes against
# the datapath stand-in, and at 128 lanes against the datapath and the model
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/slice/unit
mkdir -p "$out"
seed=${SEED:-1}
status=0

echo "lint wse_slice"
if ! verilator --lint-only -Wall --top-module wse_slice tests/unit/slice/lint.vlt \
     $(grep -v tb_slice tests/unit/slice/files.f); then
  echo "lint failed"
  status=1
fi

for run in stub:128 stub:64 stub:32 real:128; do
  kind=${run%%:*}
  lanes=${run##*:}
  list=tests/unit/slice/files.f
  if [ "$kind" = real ]; then
    list=tests/unit/slice/files_real.f
  fi
  name=$kind$lanes

  echo "build $kind datapath, LANES=$lanes"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --top-module tb_slice -GLANES=$lanes -Mdir "$out/$name" \
       tests/unit/slice/lint.vlt $(cat $list) > "$out/build_$name.log" 2>&1; then
    echo "build failed, see $out/build_$name.log"
    status=1
    continue
  fi

  echo "run $kind datapath, LANES=$lanes, seed $seed"
  if ! "$out/$name/Vtb_slice" +verilator+seed+$seed | tee "$out/run_$name.log"; then
    status=1
  fi
  if ! grep -q "^[0-9]* passed, 0 failed" "$out/run_$name.log"; then
    status=1
  fi
done

exit $status
