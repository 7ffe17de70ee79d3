#!/bin/sh
# ten standard cells, four of them SLVT: the check must fail at the 32 % limit and pass at 40 %
here=$(dirname "$0")
check="python3 $here/../../../scripts/check_slvt.py"
output=$($check "$here/placed.def")
status=$?
echo "$output"
if [ "$status" -ne 1 ] || ! printf "%s\n" "$output" | grep -q "FAIL, SLVT is 40.0 %"; then
  echo "expect_fail: check exited with $status, not 1 at 40.0 %"
  exit 1
fi
if ! $check "$here/placed.def" --limit 40 >/dev/null; then
  echo "expect_fail: check fails at a limit of 40 %"
  exit 1
fi
echo "expect_fail: the check failed as expected"
