#!/bin/sh
# usage: tb/run_lanes.sh LANES [RUN ...]
# builds the top-level testbench under build/tb_lanesN with the package copied there at LANES, then
# runs the named runs (every run of design.json when none is named); exits 1 if any run fails
set -e
cd "$(dirname "$0")/.."
lanes=${1:?usage: tb/run_lanes.sh LANES [RUN ...]}
shift
case $lanes in
  4|6|8) ;;
  *) echo "LANES must be 4, 6 or 8" >&2; exit 2 ;;
esac
runs=${*:-$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')}
out=build/tb_lanes$lanes
mkdir -p "$out"

sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $lanes;/" rtl/otx_pkg.sv > "$out/otx_pkg.sv"
grep -q "parameter int LANES = $lanes;" "$out/otx_pkg.sv" || { echo "no LANES parameter in rtl/otx_pkg.sv" >&2; exit 2; }
if [ "${BUILD:-1}" = 1 ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --top-module otx_tb -j 4 --Mdir "$out/obj" -o otx_tb "$out/otx_pkg.sv" $(ls rtl/*_pkg.sv | grep -v otx_pkg.sv) \
    $(ls rtl/*.sv | grep -v _pkg.sv) sim/models/*.v tb/otx_tb_ahb.sv tb/otx_tb_power.sv tb/otx_tb.sv \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
fi

failed=0
for run in $runs; do
  "$out/obj/otx_tb" +test="$run" +period_ns=0.68 $SIM_ARGS > "$out/$run.log" 2>&1 || true
  echo "$run: $(grep -E '^(FIGURE|BENCH)' "$out/$run.log" | tr '\n' ' ')$(grep -q '^BENCH' "$out/$run.log" || grep -m 1 '%Error' "$out/$run.log")"
  grep -q '^BENCH PASS$' "$out/$run.log" || failed=1
done
exit $failed
