#!/bin/bash
# Four-state reset check
# usage: reset_check.sh LEVEL rtl, or reset_check.sh LEVEL netlist NETLIST...
set -euo pipefail

level=$1
kind=$2
shift 2
case $level in
  wse) harness=reset_check_top ;;
  wse_slice) harness=reset_check_slice ;;
  *) echo "reset check: unknown level $level" >&2; exit 2 ;;
esac
out=${RESET_CHECK_DIR:-build/checks/reset/$level-$kind}
mkdir -p "$out"
options=()

# List the sources
case $kind in
  rtl)
    # RESET_RTL_ROOT runs a copy of the RTL folder, such as one with a fault
    sed "s|^rtl/|${RESET_RTL_ROOT:-rtl}/|" "tests/reset/$level.f" > "$out/files.f"
    ;;
  netlist)
    if [ $# -eq 0 ]; then
      echo "reset check: no netlist given" >&2
      exit 2
    fi
    models=build/checks/models/asap7_cells.v
    mkdir -p "$(dirname "$models")"
    python3 tools/sim/cell_models.py --output-delay 0.01 "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$models"
    {
      echo tb/models/fakeram_256x128.sv
      echo "$models"
      for netlist in "$@"; do
        if [ ! -f "$netlist" ]; then
          echo "reset check: no netlist $netlist" >&2
          exit 2
        fi
        echo "$netlist"
      done
      echo "tests/reset/$harness.sv"
    } > "$out/files.f"
    options+=(-nospecify)
    ;;
  *)
    echo "reset check: unknown kind $kind" >&2
    exit 2
    ;;
esac

# Run from an unknown start and judge by the exit and the last line
echo "reset check: $level $kind in $out"
status=0
start=$(date +%s.%N)
${POPPY:-poppy} sim -f "$out/files.f" --top "$harness" --seed 1 --timescale 1ps/1ps "${options[@]}" \
  > "$out/sim.log" 2>&1 || status=$?
seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")
grep -E "^reset check:" "$out/sim.log" || true
if [ $status -ne 0 ] || [ "$(grep -E '^reset check: (PASS|FAIL)' "$out/sim.log" | tail -1)" != "reset check: PASS" ]; then
  grep -m 10 -E "ERROR|Error|error" "$out/sim.log" || true
  echo "reset check: $level $kind FAIL (exit $status, $seconds s)"
  exit 1
fi
echo "reset check: $level $kind PASS ($seconds s)"
