#!/bin/sh
# usage: run.sh [work folder]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/lanes/bench}
cases=$root/tests/cases/lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"
status=0

if python3 "$cases/generate.py" --check; then
  echo "pass   lane cases match their generator"
else
  echo "FAIL   lane cases differ from their generator"
  status=1
fi

build() {
  bench=$1
  shift
  verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs 4 \
    --top-module "$bench" -Mdir "$work/$bench" -o "$bench" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$root/rtl/crx_sram_2p256x32.sv" \
    "$root/rtl/crx_clock_gate.sv" \
    "$@" "$here/$bench.sv" > "$work/$bench.build.log" 2>&1
}

# a case passes when the bench prints PASS and exits 0
expect_pass() {
  bench=$1
  name=$2
  if "$work/$bench/$bench" "+case=$3" > "$work/$name.log" 2>&1 && grep -q "^PASS" "$work/$name.log"; then
    echo "pass   $name"
  else
    echo "FAIL   $name (see $work/$name.log)"
    status=1
  fi
}

# a negative case passes when the bench fails and prints the given message
expect_fail() {
  bench=$1
  name=$2
  message=$4
  if "$work/$bench/$bench" "+case=$3" > "$work/$name.log" 2>&1; then
    echo "FAIL   $name was not caught (see $work/$name.log)"
    status=1
  elif grep -q "$message" "$work/$name.log"; then
    echo "pass   $name caught"
  else
    echo "FAIL   $name failed without '$message' (see $work/$name.log)"
    status=1
  fi
}

# a copy of a case with one input sample changed
corrupt() {
  cp "$cases/$1.ctx" "$cases/$1.ent" "$work/"
  awk 'NR == 201 { swap = $3; $3 = $4; $4 = swap } { print }' \
    "$cases/$1.in" > "$work/$1.in"
}

if build gfsk_lane_tb "$root/rtl/crx_lane_angle.sv" "$root/rtl/crx_gfsk_lane.sv"; then
  for name in gfsk_single gfsk_multi gfsk_random gfsk_quiet; do
    expect_pass gfsk_lane_tb "$name" "$cases/$name"
  done
  expect_fail gfsk_lane_tb gfsk_bad_order "$cases/gfsk_bad_order" "read while its write-back is pending"
  corrupt gfsk_single
  expect_fail gfsk_lane_tb gfsk_corrupt "$work/gfsk_single" "^FAIL"
else
  echo "FAIL   gfsk_lane_tb does not build (see $work/gfsk_lane_tb.build.log)"
  status=1
fi

if build oqpsk_lane_tb "$root/rtl/crx_lane_angle.sv" "$root/rtl/crx_oqpsk_lane.sv"; then
  for name in oqpsk_single oqpsk_multi oqpsk_drift oqpsk_random; do
    expect_pass oqpsk_lane_tb "$name" "$cases/$name"
  done
  expect_fail oqpsk_lane_tb oqpsk_bad_order "$cases/oqpsk_bad_order" "read while its write-back is pending"
  corrupt oqpsk_single
  expect_fail oqpsk_lane_tb oqpsk_corrupt "$work/oqpsk_single" "^FAIL"
else
  echo "FAIL   oqpsk_lane_tb does not build (see $work/oqpsk_lane_tb.build.log)"
  status=1
fi

exit $status
