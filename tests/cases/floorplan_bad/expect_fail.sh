#!/bin/sh
# the floorplan check must fail on this input, with exit code 1 and every expected miss
here=$(dirname "$0")
output=$(python3 "$here/../../../scripts/check_floorplan.py" "$here/placed.def" --config "$here/config.mk")
status=$?
echo "$output"
if [ "$status" -ne 1 ]; then
  echo "expect_fail: check exited with $status, not 1"
  exit 1
fi
missing=0
while IFS= read -r line; do
  if ! printf "%s\n" "$output" | grep "MISS" | grep -F -q "$line"; then
    echo "expect_fail: no miss '$line'"
    missing=1
  fi
done < "$here/expected_misses.txt"
if [ "$missing" -ne 0 ]; then
  exit 1
fi
echo "expect_fail: the check failed as expected"
