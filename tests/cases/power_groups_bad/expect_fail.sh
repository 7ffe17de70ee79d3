#!/bin/sh
# the power groups must pass the hand-made good folder and refuse each bad one with its reason
cd "$(dirname "$0")"
groups="python3 ../../../scripts/power_groups.py --config signoff.toml"
status=0
if ! $groups good/power > /dev/null; then
  echo "expect_fail: the good folder was refused"
  status=1
fi
for case in "missing:no missing/power/clocks.log" \
            "short_row:line 6 is not an instance with four powers" \
            "no_clock:names no clock instance" \
            "clock_off:clock_power_mw is 0.478 mW in the report" \
            "no_clock_figure:has no figure clock_power_mw"; do
  folder=${case%%:*}
  reason=${case#*:}
  if output=$($groups $folder/power 2>&1); then
    echo "expect_fail: $folder passed"
    status=1
  elif ! printf "%s\n" "$output" | grep -F -q "$reason"; then
    echo "expect_fail: $folder failed for another reason: $output"
    status=1
  else
    echo "$output"
  fi
done
if [ "$status" -eq 0 ]; then
  echo "expect_fail: every bad folder was refused"
fi
exit $status
