#!/bin/bash
# Scan shift check
# usage: scan_check.sh LEVEL NETLIST..., the level's own netlist first
set -euo pipefail

level=$1
shift
case $level in
  wse) harness=scan_shift_top ;;
  wse_slice) harness=scan_shift_slice ;;
  *) echo "scan check: unknown level $level" >&2; exit 2 ;;
esac
out=${SCAN_CHECK_DIR:-build/checks/scan/$level}
mkdir -p "$out"
for netlist in "$@"; do
  if [ ! -f "$netlist" ]; then
    echo "scan check: no netlist $netlist" >&2
    exit 2
  fi
done

# Read the chain lengths from the stitching reports
report=${SCAN_REPORT:-build/$level/reports/asap7/$level/base/scan_chains.txt}
blocks=()
if [ "$level" = wse ]; then
  slice_report=${SLICE_SCAN_REPORT:-build/wse_slice/reports/asap7/wse_slice/base/scan_chains.txt}
  for entry in $(sed -n 's/^export SCAN_BLOCKS *= *//p' flow/wse/config.mk); do
    blocks+=(--block "$slice_report:${entry##*:}")
  done
fi
python3 tests/scan/scan_chains.py "$out/scan_chains_pkg.sv" "$report" "${blocks[@]}"

# List the sources, with the kit's cells
models=build/checks/models/asap7_cells.v
mkdir -p "$(dirname "$models")"
python3 tools/sim/cell_models.py --output-delay 0.01 "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$models"
{
  echo "$out/scan_chains_pkg.sv"
  echo tb/models/fakeram_256x128.sv
  echo "$models"
  printf '%s\n' "$@"
  echo tests/scan/scan_shift_checker.sv
  echo "tests/scan/$harness.sv"
} > "$out/files.f"

# Shift and judge by the exit and the last line
echo "scan check: $level in $out"
status=0
start=$(date +%s.%N)
${POPPY:-poppy} sim -f "$out/files.f" --top "$harness" --seed 1 --timescale 1ps/1ps -nospecify \
  > "$out/sim.log" 2>&1 || status=$?
seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")
grep -E "^scan shift:" "$out/sim.log" || true
if [ $status -ne 0 ] || [ "$(grep -E '^scan shift: (PASS|FAIL)' "$out/sim.log" | tail -1)" != "scan shift: PASS" ]; then
  grep -m 10 -E "ERROR|Error|error" "$out/sim.log" || true
  echo "scan check: $level FAIL (exit $status, $seconds s)"
  exit 1
fi
echo "scan check: $level PASS ($seconds s)"
