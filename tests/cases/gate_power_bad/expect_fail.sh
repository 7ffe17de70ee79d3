#!/bin/sh
# usage: expect_fail.sh NETLIST DEF OUTDIR
# The power-off run must fail on a copy of the netlist in which one clamp is a buffer, and it must fail on an
# unknown value that reaches the always-on side, not for another reason. SIM_MAKE as for run.sh.
set -u
if [ $# -lt 3 ]; then
  echo "usage: expect_fail.sh NETLIST DEF OUTDIR"
  exit 2
fi
here=$(dirname "$0")
netlist=$1
def=$2
out=$3
clamp=${CLAMP:-"g_upper[2].u_clamp_east_status.g_bit[1].g_low.u_clamp"}

mkdir -p "$out"
python3 "$here/bypass_clamp.py" "$netlist" "$out/bypassed.v" --clamp "$clamp" || exit 1
"$here/../../gate/power/run.sh" "$out/bypassed.v" "$def" "$out/run" power
status=$?
if [ "$status" -eq 0 ]; then
  echo "expect_fail: the power-off run passed a netlist whose clamp $clamp is bypassed"
  exit 1
fi
if ! grep -q -E "turned unknown|is unknown|unknown at the end" "$out/run/sim.log"; then
  echo "expect_fail: the run failed, but on no unknown value; see $out/run/sim.log"
  exit 1
fi
grep -m 3 -E "turned unknown|is unknown|unknown at the end" "$out/run/sim.log"
echo "expect_fail: the power-off run failed as expected with clamp $clamp bypassed"
