#!/bin/bash
# Equivalence of a netlist to the RTL
# usage: equivalence.sh LEVEL NETLIST, with the level's synthesis settings
# in the environment as tools/checks.mk sets them
set -euo pipefail

level=$1
netlist=$(realpath "$2")
cd "$PROJECT_DIR"
if [ ! -f "$netlist" ]; then
  echo "equivalence: no netlist $2" >&2
  exit 1
fi

# Work in the real folder, since eqcheck refuses a path through a link and
# inputs in its own folder
design=${EQUIV_DESIGN:-designs/$level.json}
work=$(realpath build)/checks/eqcheck/${EQUIV_NAME:-$level}
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: $level, $netlist in $work"
start=$(date +%s)

# Write the inner stages of a fresh synthesis as hints, where the job reads
# them. The top's stages hold the slice as a library cell, which the
# checker can't read beside the reference's box, so its job runs without.
if grep -q "^hints:" "tools/eqcheck/$level.yaml"; then
  SYNTH_TOP=$level SYNTH_OUT=$work/synth SYNTH_STAGES=$work/in/stages SYNTH_THREADS=$EQCHECK_THREADS \
    ${GATESYN:-gatesyn} tools/eqcheck/stages.tcl > "$work/stages.log" 2>&1 \
    || { tail -20 "$work/stages.log"; exit 1; }
  if cmp -s "$work/synth/$level.v" "$netlist"; then
    echo "equivalence: hints from a synthesis that gives this netlist"
  else
    echo "equivalence: hints from a fresh synthesis, which differs from this netlist"
  fi
fi

# Write the reference from the design's file list, without the scan outputs
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L R SL; do
  libs+=(--lib "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
         --lib "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
         --lib "$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
         --lib "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
         --lib "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=(--lib "$lib_dir/fakeram_256x128.lib")
boxes=(--blackbox fakeram_256x128)
for box in $SYNTH_BLACKBOXES; do
  boxes+=(--blackbox "$box")
done
parameters=()
for parameter in $SYNTH_PARAMS; do
  parameters+=(-G "$parameter")
done
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
${GATESYN:-gatesyn} ref --top "$level" "${libs[@]}" "${boxes[@]}" "${parameters[@]}" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
grep -v -E "^(wire|memory|module|file|box) " "$work/in/ref.findings" | sed 's/^/equivalence: finding: /' || true

# Copy the netlist without the scan outputs
python3 tools/eqcheck/remove_port.py "$netlist" "$work/in/net.v" scan_out

# Fill in the job and run it
sed -e "s|@LIB@|$lib_dir|g" -e "s|@BUDGET@|$EQCHECK_BUDGET|" -e "s|@THREADS@|$EQCHECK_THREADS|" \
  "tools/eqcheck/$level.yaml" > "$work/job.yaml"
status=0
(cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep "Verdict:" "$work/eqcheck.out" | sed -E -e 's/^(\[[^]]*\] )+//' -e 's/(, scan_in\[[0-9]+\]=0)+/, scan_in=0/' || true
if [ $status -ne 0 ]; then
  grep -m 8 "diagnosis:" "$work/eqcheck.out" | sed -E 's/^(\[[^]]*\] )+//' | cut -c1-300 || true
  echo "equivalence: $level FAIL (exit $status, $seconds s)"
  exit 1
fi
echo "equivalence: $level PASS ($seconds s)"
