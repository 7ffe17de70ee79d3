#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${OUT:-build/front/sim}
mkdir -p $out

verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module otx_lane_front \
  rtl/otx_pkg.sv rtl/otx_front_extract.sv rtl/otx_ingress_store.sv rtl/otx_flatten.sv rtl/otx_lane_front.sv

verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_front -Mdir $out/obj -o tb_front \
  rtl/otx_pkg.sv rtl/otx_front_extract.sv rtl/otx_ingress_store.sv rtl/otx_flatten.sv rtl/otx_lane_front.sv \
  rtl/otx_sram_64x256.sv rtl/otx_sram_256x128.sv sim/models/fakeram7_64x256.v sim/models/fakeram_256x128.v \
  tests/unit/front/tb_front.sv > $out/build.log

status=0
run() {
  echo "== $*"
  $out/obj/tb_front "$@" | tee $out/last.log | grep -E "ERROR|passed|meta to|first to|window|groups|slots" | head -20
  grep -qE "^[0-9]+ passed, 0 failed$" $out/last.log || status=1
}

run +case=tests/cases/front/orders +ready=100 +traffic=0
run +case=tests/cases/front/orders +ready=60 +traffic=50 +seed=3
run +case=tests/cases/front/mixed +ready=100 +traffic=30 +seed=1
run +case=tests/cases/front/mixed +ready=70 +traffic=30 +seed=2
run +case=tests/cases/front/mixed +ready=25 +traffic=60 +seed=3
run +case=tests/cases/front/tight +ready=100 +traffic=0 +seed=4
run +case=tests/cases/front/tight +ready=50 +traffic=0 +seed=5
run +case=tests/cases/front/tight +ready=10 +traffic=0 +seed=6
exit $status
