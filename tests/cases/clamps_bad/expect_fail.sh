#!/bin/sh
# the clamp check must pass the good netlist and fail the one with a clamp removed; given a real
# netlist and its UPF, a copy of it with its first clamp removed must fail too
here=$(dirname "$0")
check="python3 $here/../../../scripts/check_clamps.py"

expect() {
  wanted=$1
  pattern=$2
  shift 2
  output=$($check "$@")
  status=$?
  echo "$output"
  if [ "$status" -ne "$wanted" ]; then
    echo "expect_fail: check exited with $status, not $wanted"
    exit 1
  fi
  if [ -n "$pattern" ] && ! printf "%s\n" "$output" | grep "PROBLEM" | grep -q -E "$pattern"; then
    echo "expect_fail: no problem matching '$pattern'"
    exit 1
  fi
}

expect 0 "" "$here/good.v" --upf "$here/power.upf" --follow-added
expect 1 "net idle_seen .* reaches always-on u_merge.lane_idle_q.*/D without a clamp" \
  "$here/bad.v" --upf "$here/power.upf" --follow-added

if [ $# -ge 3 ]; then
  netlist=$1
  upf=$2
  copy=$3
  python3 "$here/remove_clamp.py" "$netlist" "$copy" || exit 1
  expect 1 "reaches always-on .* without a clamp" "$copy" --upf "$upf"
fi
echo "expect_fail: the check failed as expected"
