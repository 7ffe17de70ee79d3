#!/bin/sh
# every item of the routed design's checks must fail on this hand-made report
cd "$(dirname "$0")"
status=0
for item in unconstrained macros supplies unrouted drc setup hold; do
  if python3 ../../../scripts/check_final.py $item final_checks.json; then
    echo "$item passed a bad report"
    status=1
  fi
done
if python3 ../../../scripts/check_final.py sdc final_checks.json --log final_checks.log; then
  echo "sdc passed a bad log"
  status=1
fi
if python3 ../../../scripts/check_final.py drc missing.json 2>/dev/null; then
  echo "drc passed a missing report"
  status=1
fi
# the per-view timing: a view without a figure (upper_off has no setup TNS), and a missing view
cp final_checks.json /tmp/final_bad_checks.$$.json
if python3 ../../../scripts/merge_final_timing.py /tmp/final_bad_checks.$$.json \
     timing_func_slow.json timing_upper_off_slow.json timing_free_slow_fast.json; then
  echo "merge passed a view without its setup TNS"
  status=1
fi
if python3 ../../../scripts/merge_final_timing.py /tmp/final_bad_checks.$$.json \
     timing_func_slow.json timing_free_slow_fast.json; then
  echo "merge passed without the upper_off view"
  status=1
fi
rm -f /tmp/final_bad_checks.$$.json
exit $status
