#!/bin/sh
# the clock tree report must pass the hand-made report and refuse each bad one with its reason, and the
# measurement itself must stop on a stage that the flow does not have
cd "$(dirname "$0")"
summary=../../../scripts/clock_tree.py
status=0
if ! python3 $summary good.json > /dev/null; then
  echo "expect_fail: the good report was refused"
  status=1
fi
for case in "missing.json:no report" "empty_area.json:the east strip has no register" \
            "areas_off.json:its areas 12" "levels_off.json:add up to 70.00 ps" \
            "no_hold.json:not the two expected"; do
  file=${case%%:*}
  reason=${case#*:}
  if output=$(python3 $summary $file 2>&1); then
    echo "expect_fail: $file passed"
    status=1
  elif ! printf "%s\n" "$output" | grep -F -q "$reason"; then
    echo "expect_fail: $file failed for another reason: $output"
    status=1
  else
    echo "$output"
  fi
done
if output=$(make --no-print-directory -C ../../.. -f tools/otx.mk clock-tree CLOCK_STAGE=5_0_none 2>&1); then
  echo "expect_fail: the measurement ran on stage 5_0_none"
  status=1
elif ! printf "%s\n" "$output" | grep -F -q "FLW-0790"; then
  echo "expect_fail: stage 5_0_none failed for another reason:"
  printf "%s\n" "$output" | tail -5
  status=1
else
  printf "%s\n" "$output" | grep -F "FLW-0790" | head -1
fi
if [ "$status" -eq 0 ]; then
  echo "expect_fail: every bad report and the unknown stage were refused"
fi
exit $status
