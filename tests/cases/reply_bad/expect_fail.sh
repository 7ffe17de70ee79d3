#!/bin/sh
# usage: expect_fail.sh OUTDIR, a folder in the checks folder (build/checks)
# The xcheck run must fail on a copy of the RTL whose control slave takes read data outside the acknowledge, and
# it must fail on an unknown hrdata, not for another reason. SIM_MAKE runs the xcheck target.
set -u
if [ $# -lt 1 ]; then
  echo "usage: expect_fail.sh OUTDIR"
  exit 2
fi
here=$(dirname "$0")
out=$1
name=$(basename "$out")_run

rm -rf "$out"
mkdir -p "$out/rtl"
python3 "$here/invert_reply.py" rtl/otx_ahb_slave.sv "$out/rtl/otx_ahb_slave.sv" || exit 1
python3 scripts/filelist.py --bench | sed "s#^rtl/otx_ahb_slave.sv#$out/rtl/otx_ahb_slave.sv#" > "$out/files.f"
if ! grep -q "^$out/rtl/otx_ahb_slave.sv" "$out/files.f"; then
  echo "expect_fail: the file list names no rtl/otx_ahb_slave.sv"
  exit 1
fi

if ${SIM_MAKE:-make} xcheck XCHECK_NAME="$name" XCHECK_LIST="$out/files.f"; then
  echo "expect_fail: the xcheck run passed a slave whose read data is unknown until the first answer"
  exit 1
fi
log=$(dirname "$out")/$name/sim.log
if ! grep -q "an output of the hclk domain is unknown" "$log"; then
  echo "expect_fail: the xcheck run failed, but on no unknown output; see $log"
  exit 1
fi
grep -m 1 "an output of the hclk domain is unknown" "$log"
echo "expect_fail: the xcheck run failed as expected"
