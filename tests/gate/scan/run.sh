#!/bin/sh
# usage: run.sh REPORT NETLIST [OUTDIR]
# Shifts a stream through every scan chain of a flat layout netlist and compares each scan_out with it,
# chain by chain as the chain report gives them. SIM_MAKE names the make command whose target gate-sim
# runs the simulator (tools/gate.mk). The run passes only if the simulator exits 0 and the bench prints
# its pass line.
set -u
if [ $# -lt 2 ]; then
  echo "usage: run.sh REPORT NETLIST [OUTDIR]"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
report=$1
netlist=$2
out=${3:-build/scan/gate}
library_dir=${LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
: "${SIM_MAKE:?SIM_MAKE must name the make command of tools/gate.mk}"

cd "$root" || exit 2
for input in "$report" "$netlist"; do
  test -r "$input" || { echo "scan: cannot read $input"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

# cell models from the Liberty files of synthesis, and the team's models of the clamps, clock gates and SRAMs
models="sim/models/asap7_cells.v sim/models/fakeram7_64x256.v sim/models/fakeram_256x128.v"
libraries=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$library_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$library" ] || { echo "scan: no $group $vt Liberty in $library_dir"; exit 2; }
    libraries="$libraries $library"
  done
done
tests/gate/power/cell_models.sh "$out/cells.v" $libraries -- $models || exit 1

python3 "$here/chain_table.py" "$report" "$out/scan_chains.svh" || exit 2

{
  echo "-I $out"
  echo "$out/cells.v"
  for file in $models "$netlist" tb/otx_tb_ahb.sv tb/otx_tb_power.sv "$here/scan_tb.sv"; do
    echo "$file"
  done
} > "$out/files.f"

start=$(date +%s)
/usr/bin/time -f "%e %M" -o "$out/usage.txt" $SIM_MAKE gate-sim GATE_FILES="$out/files.f" GATE_TOP=scan_tb \
  GATE_LOG="$out/sim.log"
status=$?
# time writes a line of its own ahead of the figures when the command fails
usage=$(tail -n 1 "$out/usage.txt" 2>/dev/null)
seconds=${usage% *}
memory=${usage#* }
case "$seconds$memory" in
  *[!0-9.]* | "") seconds=$(( $(date +%s) - start )); memory=0 ;;
esac

grep -E '^(scan:|chain [0-9]+:|SCAN)' "$out/sim.log"
echo "scan: simulator exit $status after $seconds s, $((memory / 1024)) MB at most"
if [ "$status" -eq 0 ] && grep -q -x "SCAN PASS" "$out/sim.log" && ! grep -q -x "SCAN FAIL" "$out/sim.log"; then
  echo "scan: PASS"
  exit 0
fi
grep -m 5 -E "ERROR|error" "$out/sim.log"
echo "scan: FAIL (log $out/sim.log)"
exit 1
