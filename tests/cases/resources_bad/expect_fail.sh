#!/bin/sh
# 20 GiB available and 24 GiB of swap: a need of 44 GiB must pass and one of 45 GiB fail, as must a disk
# figure beyond any disk, a meminfo without SwapFree and a folder that df cannot read; with the
# Makefile's memory figures, a 48 GB machine without swap (46.9 GiB available) must pass at two jobs
# of sign-off and fail at four
here=$(dirname "$0")
check="python3 $here/../../../scripts/check_resources.py"

expect() {
  wanted=$1
  pattern=$2
  meminfo=$3
  shift 3
  output=$($check "$@" --meminfo "$here/$meminfo")
  status=$?
  echo "$output"
  if [ "$status" -ne "$wanted" ]; then
    echo "expect_fail: check exited with $status, not $wanted"
    exit 1
  fi
  if [ -n "$pattern" ] && ! printf "%s\n" "$output" | grep -q -E "$pattern"; then
    echo "expect_fail: nothing matches '$pattern'"
    exit 1
  fi
}

expect 0 "" meminfo "$here" --disk-gb 0 --memory-gb 44
expect 1 "NOT ENOUGH memory: 45 GiB of memory and swap needed, 44.0 GiB free" meminfo "$here" --disk-gb 0 --memory-gb 45
expect 1 "NOT ENOUGH disk: 1000000 GiB needed" meminfo "$here" --disk-gb 1000000 --memory-gb 0
expect 2 "cannot read: .*no SwapFree" meminfo_no_swap "$here" --disk-gb 0 --memory-gb 0
expect 2 "cannot read: df $here/missing" meminfo "$here/missing" --disk-gb 0 --memory-gb 0
figure() {
  env -u SIGNOFF_MEMORY_GB make -s --no-print-directory -C "$here/../../.." -n signoff-resources SIGNOFF_JOBS="$1" \
    | sed -n 's/.*--memory-gb \([0-9.]*\).*/\1/p'
}
two=$(figure 2)
four=$(figure 4)
if [ -z "$two" ] || [ -z "$four" ]; then
  echo "expect_fail: no memory figure in make -n signoff-resources (two jobs '$two', four '$four')"
  exit 1
fi
expect 0 "" meminfo_48g "$here" --disk-gb 0 --memory-gb "$two"
expect 1 "NOT ENOUGH memory: $four GiB of memory and swap needed, 46.9 GiB free \(46.9 GiB memory, 0.0 GiB swap\)" \
  meminfo_48g "$here" --disk-gb 0 --memory-gb "$four"
echo "expect_fail: the check failed as expected"
