#!/bin/sh
# the clock supply check must pass good.def and fail each variant that mutate.py writes from it
here=$(dirname "$0")
check="python3 $here/../../../scripts/check_clock_supply.py"
out=${1:-$(mktemp -d)}
mkdir -p "$out" || exit 1

expect() {
  wanted=$1
  pattern=$2
  file=$3
  output=$($check "$file")
  status=$?
  echo "$output" | grep -E "PROBLEM|cannot read|PASS|FAIL"
  if [ "$status" -ne "$wanted" ]; then
    echo "expect_fail: check exited with $status on $file, not $wanted"
    exit 1
  fi
  if [ -n "$pattern" ] && ! printf "%s\n" "$output" | grep -q -E "$pattern"; then
    echo "expect_fail: nothing matches '$pattern' on $file"
    exit 1
  fi
}

bad() {
  variant=$1
  shift
  python3 "$here/mutate.py" "$variant" "$here/good.def" "$out/$variant.def" || exit 1
  expect "$@" "$out/$variant.def"
}

expect 0 "" "$here/good.def"
bad behind_switched 1 "PROBLEM register u_control.u_power.clamp_open.* on VDD is clocked from clk through clkbuf_0_u_region_clock_gate.gclk on VDD_SW"
bad trunk_switched 1 "PROBLEM register u_control.u_power.clamp_open.* on VDD is clocked from clk through clkbuf_1_0__f_clk on VDD_SW"
bad trunk_in_region 1 "PROBLEM clkbuf_1_0__f_clk is on VDD but placed in region VDD_SW"
bad no_switched 1 "PROBLEM no cell has its power pin on VDD_SW"
bad no_clock 1 "PROBLEM no clock network"
bad other_port 1 "PROBLEM clock pin u_bus.u_slave.ack_q.*/CLK: hclk comes from the port rst_n, which is no clock port"
bad unparsed 2 "cannot read: line [0-9]+: cannot read 'clknet_2_0__leaf_clk"
echo "expect_fail: the check failed as expected"
