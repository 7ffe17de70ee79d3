#!/bin/bash
# Lane back-end unit tests and the lane test through front and render.
# Run from the checkout's root; builds go to build/lane.
set -u
cd "$(dirname "$0")/../../.."
out=${OUT:-build/lane}
mkdir -p "$out"
passed=0
failed=0

build() {
  local name=$1 top=$2
  shift 2
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --x-assign unique --x-initial unique \
      -Mdir "$out/obj_$name" --top-module "$top" -o "$top" "$@" > "$out/build_$name.log" 2>&1; then
    echo "build $name: FAIL (see $out/build_$name.log)"
    failed=$((failed + 1))
    return 1
  fi
}

check() {
  local label=$1
  shift
  if "$@" +verilator+rand+reset+2 > "$out/run.log" 2>&1 && grep -q "^PASS" "$out/run.log"; then
    passed=$((passed + 1))
    echo "$label: $(grep -E '^PASS|last pair|last ingress' "$out/run.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "$label: FAIL"
    grep -E "ERROR|FAIL" "$out/run.log" | head -5
  fi
}

# committed vectors match their generator
python3 tests/unit/lane/gen_lane_vectors.py --out "$out/cases" > /dev/null
if diff -r -q -x README.rst "$out/cases" tests/cases/lane > /dev/null; then
  passed=$((passed + 1))
  echo "vectors: PASS"
else
  failed=$((failed + 1))
  echo "vectors: FAIL, tests/cases/lane differs from the generator"
fi

back="rtl/otx_pkg.sv rtl/otx_assemble.sv rtl/otx_lane_egress.sv rtl/otx_sram_64x256.sv
      sim/models/fakeram7_64x256.v tests/unit/lane/tb_lane_back.sv"
if build back tb_lane_back $back; then
  for case in offsets drops largest mixed; do
    for seed in 1 2 3; do
      check "back $case seed $seed" "$out/obj_back/tb_lane_back" +case=tests/cases/lane/$case \
        +verilator+seed+$seed +render_gap=$((seed * 15)) +request_gap=$((seed * 20))
    done
    check "back $case slow merge" "$out/obj_back/tb_lane_back" +case=tests/cases/lane/$case \
      +verilator+seed+7 +serve_delay=120 +request_gap=50
    check "back $case back to back" "$out/obj_back/tb_lane_back" +case=tests/cases/lane/$case \
      +verilator+seed+2 +render_gap=0 +request_gap=10 +serve_delay=0
    check "back $case stalled merge" "$out/obj_back/tb_lane_back" +case=tests/cases/lane/$case \
      +verilator+seed+1 +render_gap=0 +request_gap=0 +stall=1000
    check "back $case latency" "$out/obj_back/tb_lane_back" +case=tests/cases/lane/$case \
      +serial +render_gap=0 +request_gap=0 +serve_delay=0
  done
fi

bist="rtl/otx_lane_bist.sv rtl/otx_sram_64x256.sv rtl/otx_sram_256x128.sv tests/unit/lane/tb_lane_bist.sv"
build bist_pass tb_lane_bist $bist sim/models/fakeram7_64x256.v sim/models/fakeram_256x128.v &&
  check "bist, real models" "$out/obj_bist_pass/tb_lane_bist"
build bist_stuck64 tb_lane_bist $bist tests/unit/lane/fakeram7_64x256_stuck.v sim/models/fakeram_256x128.v &&
  check "bist, 64x256 bit stuck at 1" "$out/obj_bist_stuck64/tb_lane_bist" +expect_fail
build bist_stuck256 tb_lane_bist $bist sim/models/fakeram7_64x256.v tests/unit/lane/fakeram_256x128_stuck.v &&
  check "bist, 256x128 bit stuck at 0" "$out/obj_bist_stuck256/tb_lane_bist" +expect_fail

lane="rtl/otx_pkg.sv rtl/otx_ingress_store.sv rtl/otx_flatten.sv rtl/otx_front_extract.sv rtl/otx_lane_front.sv
      rtl/otx_decimal_convert.sv rtl/otx_render_format.sv rtl/otx_render_place.sv rtl/otx_render.sv
      rtl/otx_assemble.sv rtl/otx_lane_egress.sv rtl/otx_lane_bist.sv rtl/otx_sram_64x256.sv rtl/otx_sram_256x128.sv
      sim/models/fakeram7_64x256.v sim/models/fakeram_256x128.v rtl/otx_lane.sv tests/unit/lane/tb_lane.sv"
if build lane tb_lane $lane; then
  for case in latency workload mixed malformed offsets largest overflow; do
    check "lane $case" "$out/obj_lane/tb_lane" +case=tests/cases/$case +verilator+seed+5
  done
  check "lane mixed after memory test" "$out/obj_lane/tb_lane" +case=tests/cases/mixed +bist +verilator+seed+4
  check "lane latency" "$out/obj_lane/tb_lane" +case=tests/cases/latency +serial +bus_gap=0 +request_gap=0 \
    +serve_delay=0

  # templates that end at descriptor word 191
  if python3 tests/unit/lane/gen_group_end_cases.py --out "$out/end191" > "$out/end191.log" 2>&1; then
    for case in entry1 entry2 entry3 open_entry root group; do
      check "lane end191 $case" "$out/obj_lane/tb_lane" +case=$out/end191/end191_$case +verilator+seed+6
    done
  else
    failed=$((failed + 1))
    echo "end191 cases: FAIL (see $out/end191.log)"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
