#!/bin/sh
# usage: tests/unit/egress/run.sh [LANES] [simulator arguments]
# builds the egress testbench under build/egress and runs it; with LANES the
# package is copied there with that lane count
set -e
cd "$(dirname "$0")/../../.."
lanes=${1:-}
[ $# -gt 0 ] && shift
out=${OUT:-build/egress}/sim${lanes:+_lanes$lanes}
mkdir -p "$out"
sed "s#^rtl/otx_pkg.sv#${lanes:+$out/}otx_pkg.sv#" tests/unit/egress/egress.f > "$out/files.f"
if [ -n "$lanes" ]; then
  sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $lanes;/" rtl/otx_pkg.sv > "$out/otx_pkg.sv"
else
  sed -i "s#^otx_pkg.sv#rtl/otx_pkg.sv#" "$out/files.f"
fi
verilator --binary --timing -j 2 -Wno-LATCH --top-module tb_egress -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/Vtb_egress" "$@" | tee "$out/run.log"
grep -q "egress tests passed" "$out/run.log"
