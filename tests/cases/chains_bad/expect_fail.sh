#!/bin/sh
# the chain check must fail on each of these inputs: exit 1 with every expected miss on the
# hand-made case, exit 1 on a chain of 801 flops and exit 2 on a cut report
here=$(dirname "$0")
check="$here/../../../scripts/check_chains.py"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0

output=$(python3 "$check" "$here/scan_chains.json" "$here/placed.def")
status=$?
echo "$output"
if [ "$status" -ne 1 ]; then
  echo "expect_fail: check exited with $status on the hand-made case, not 1"
  failed=1
fi
while IFS= read -r line; do
  if ! printf "%s\n" "$output" | grep "MISS" | grep -F -q "$line"; then
    echo "expect_fail: no miss '$line'"
    failed=1
  fi
done < "$here/expected_misses.txt"

python3 "$here/long_chain.py" "$scratch"
output=$(python3 "$check" "$scratch/scan_chains.json" "$scratch/placed.def")
status=$?
echo "$output"
if [ "$status" -ne 1 ] || ! printf "%s\n" "$output" | grep "MISS" | grep -F -q "chain 0 holds 801 flops, over 800"; then
  echo "expect_fail: the chain of 801 flops was not refused"
  failed=1
fi

head -c 300 "$here/scan_chains.json" > "$scratch/cut.json"
output=$(python3 "$check" "$scratch/cut.json" "$here/placed.def")
status=$?
echo "$output"
if [ "$status" -ne 2 ]; then
  echo "expect_fail: check exited with $status on a cut report, not 2"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "expect_fail: the check failed as expected"
