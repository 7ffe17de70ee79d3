#!/bin/sh
# usage: expect_fail.sh REPORT NETLIST [OUTDIR]
# The shift must fail, on chain 5, with a chain report that gives chain 5 one flip-flop too few; and
# with the right report, when the bench lowers scan_en at a clock edge (+scan_en_at_edge), on the
# bench's scan_en timing check.
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${3:-build/scan/gate_bad}
mkdir -p "$out"
python3 - "$1" "$out/scan_chains.json" <<'PY' || exit 2
import json
import sys
report = json.load(open(sys.argv[1]))
chain = next(chain for chain in report["chains"] if chain["chain"] == 5)
chain["length"] -= 1
json.dump(report, open(sys.argv[2], "w"), indent=2)
PY
"$here/run.sh" "$out/scan_chains.json" "$2" "$out/run"
status=$?
if [ "$status" -ne 1 ]; then
  echo "expect_fail: the shift exited with $status on a wrong chain length, not 1"
  exit 1
fi
if ! grep -q "^chain 5: .*: fail$" "$out/run/sim.log"; then
  echo "expect_fail: chain 5 was not failed"
  exit 1
fi
echo "expect_fail: the shift failed as expected"
GATE_ARGS=+scan_en_at_edge "$here/run.sh" "$1" "$2" "$out/run_edge"
status=$?
if [ "$status" -ne 1 ]; then
  echo "expect_fail: the shift exited with $status with scan_en lowered at a clock edge, not 1"
  exit 1
fi
if ! grep -q "scan_en changed 0.000 ns" "$out/run_edge/sim.log"; then
  echo "expect_fail: the scan_en timing check did not fail"
  exit 1
fi
echo "expect_fail: the scan_en timing check failed as expected"
