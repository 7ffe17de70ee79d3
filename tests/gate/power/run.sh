#!/bin/sh
# usage: run.sh NETLIST DEF OUTDIR TEST [PLUSARG...]
# Runs the top-level testbench run TEST on a flat layout netlist with the switched region's nets unknown while
# VDD_SW is off. SIM_MAKE names the make command whose target gate-sim runs the simulator (tools/gate.mk);
# CASES and SEED choose the case folder and the seed. The run passes only if the simulator exits 0 and both
# the bench and the wrapper print their pass lines.
set -u
if [ $# -lt 4 ]; then
  echo "usage: run.sh NETLIST DEF OUTDIR TEST [PLUSARG...]"
  exit 2
fi
netlist=$1
def=$2
out=$3
test=$4
shift 4
here=$(dirname "$0")
root=$(cd "$here/../../.." && pwd)
cases=${CASES:-tests/cases}
seed=${SEED:-1}
library_dir=${LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
: "${SIM_MAKE:?SIM_MAKE must name the make command of tools/gate.mk}"

cd "$root" || exit 2
for input in "$netlist" "$def" "$cases/mixed/msgs.hex"; do
  test -r "$input" || { echo "gate $test: cannot read $input"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

# cell models from the Liberty files of synthesis, and the team's models of the clamps, clock gates and SRAMs
models="sim/models/asap7_cells.v ${SRAM_MODELS:-sim/models/fakeram7_64x256.v sim/models/fakeram_256x128.v}"
libraries=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$library_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$library" ] || { echo "gate $test: no $group $vt Liberty in $library_dir"; exit 2; }
    libraries="$libraries $library"
  done
done
"$here/cell_models.sh" "$out/cells.v" $libraries -- $models || exit 1

python3 scripts/switched_cells.py "$netlist" "$def" --models "$out/cells.v" $models \
  --unknown-allowed "$here/unknown_allowed.txt" --out "$out/switched.svh" --names "$out/always_on.txt" || exit 1

{
  echo "-I $out"
  echo "$out/cells.v"
  for file in $models "$netlist" tb/otx_tb_ahb.sv tb/otx_tb_power.sv tb/otx_tb.sv "$here/otx_gate_power_tb.sv"; do
    echo "$file"
  done
} > "$out/files.f"

start=$(date +%s)
/usr/bin/time -f "%e %M" -o "$out/usage.txt" $SIM_MAKE gate-sim GATE_FILES="$out/files.f" GATE_TOP=otx_gate_power_tb \
  GATE_SEED="$seed" GATE_LOG="$out/sim.log" GATE_ARGS="+test=$test +cases=$cases +always_on=$out/always_on.txt $*"
status=$?
# the usage file has a line of its own ahead of the figures when the command fails
usage=$(tail -n 1 "$out/usage.txt" 2>/dev/null)
seconds=${usage% *}
memory=${usage#* }
case "$seconds $memory" in
  [0-9]*" "[0-9]*) ;;
  *) seconds=$(( $(date +%s) - start )); memory=0 ;;
esac

grep -E '^(gate:|unknown at the end|BENCH|GATE)' "$out/sim.log"
echo "gate $test: simulator exit $status after $seconds s, $((memory / 1024)) MB at most"
if [ "$status" -eq 0 ] && grep -q -x "BENCH PASS" "$out/sim.log" && grep -q -x "GATE PASS" "$out/sim.log" \
    && ! grep -q -E "^(BENCH|GATE) FAIL" "$out/sim.log"; then
  echo "gate $test: PASS"
  exit 0
fi
grep -m 5 -E "ERROR|error" "$out/sim.log"
echo "gate $test: FAIL (log $out/sim.log)"
exit 1
