#!/bin/sh
# usage: expect_fail.sh PATTERN LOG COMMAND...
# the command must exit 1 and report a problem that matches PATTERN
pattern=$1
log=$2
shift 2
"$@" > "$log" 2>&1
status=$?
cat "$log"
if [ "$status" -ne 1 ]; then
  echo "expect_fail: the check exited with $status, not 1"
  exit 1
fi
if ! grep "PROBLEM" "$log" | grep -q -E "$pattern"; then
  echo "expect_fail: no problem matching '$pattern'"
  exit 1
fi
echo "expect_fail: the check failed as expected"
