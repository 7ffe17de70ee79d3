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
exit $status
