#!/usr/bin/env bash
# usage: scripts/run_steps.sh KEY 'COMMAND' [KEY 'COMMAND' ...]
# runs every step, logs it under build/steps/, and fails unless each failing
# step's key stands in a list of open items, tb/pending or signoff/pending
# (own keys have no colon)
set -u
mkdir -p build/steps
passed=0
failed=0
listed=0
summary=()
while [ $# -ge 2 ]; do
  key=$1
  command=$2
  shift 2
  log=build/steps/$key.log
  start=$(date +%s)
  echo "step $key: $command"
  if bash -c "$command" >"$log" 2>&1; then
    status=pass
    passed=$((passed + 1))
  elif grep -qsE "^$key([[:space:]]|$)" tb/pending signoff/pending; then
    status="fail (listed as open)"
    listed=$((listed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    tail -n 30 "$log"
  fi
  summary+=("$key: $status, $(( $(date +%s) - start )) s")
  echo "step $key: $status"
done
echo
printf '%s\n' "${summary[@]}"
echo "$listed failing steps listed as open"
echo "steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
