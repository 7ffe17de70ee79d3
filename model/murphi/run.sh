#!/bin/bash
# The ordering model must pass and its copy with a weakened drain must fail on a
# lost message. Anything else, a time-out or a missing tool included, fails.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/../.." && pwd)/build/model/murphi
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 2
  fi
done

check() {
  local name=$1
  rumur --threads 2 --output "$build/$name.c" "$here/$name.m" > "$build/$name.rumur.log" 2>&1 || return 3
  cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 || return 3
  /usr/bin/time -f "%e s, %M KB" -o "$build/$name.time" timeout 300 "$build/$name" > "$build/$name.log" 2>&1
}

# full model
start=$(date +%s)
check otx_order
status=$?
if [ $status -eq 0 ] && grep -q "No error found" "$build/otx_order.log"; then
  good=pass
else
  good=fail
fi
echo "otx_order: $good (exit $status, $(grep -o '[0-9]* states' "$build/otx_order.log" | tail -1), $(( $(date +%s) - start )) s)"

# weakened drain
check otx_order_weak_drain
status=$?
if [ $status -eq 1 ] && grep -q "message lost without a power fault" "$build/otx_order_weak_drain.log"; then
  weak=caught
else
  weak=missed
fi
echo "otx_order_weak_drain: $weak (exit $status)"

if [ $good = pass ] && [ $weak = caught ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL: logs in $build"
exit 1
