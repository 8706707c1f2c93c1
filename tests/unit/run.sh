#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
unit=$root/tests/unit
rtl=${QSMP_UNIT_RTL:-$root/rtl}
build=${QSMP_UNIT_BUILD:-$root/build/unit}
coefficient_model=${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/fakeram7_64x21.v

tests=${*:-entropy_window health_limits block_wrap loop_limits lane_position}

sources() {
  case $1 in
    entropy_window) echo "$rtl/qsmp_hist.sv $rtl/qsmp_hist_bank.sv $rtl/macro_models/fakeregfile_128x64.sv $rtl/qsmp_entropy.sv" ;;
    health_limits)  echo "$rtl/qsmp_health.sv" ;;
    block_wrap)     echo "$rtl/qsmp_extract.sv $rtl/qsmp_east.sv" ;;
    loop_limits)    echo "$rtl/qsmp_loop.sv" ;;
    lane_position)  echo "$rtl/qsmp_lane.sv $rtl/qsmp_coef_table.sv $coefficient_model" ;;
  esac
}

# The extractor's XOR array simulates about ten times faster unrolled, which
# keeps the 2^16 blocks of block_wrap to a few seconds. The other benches
# build faster without it. The kit's table model carries a specify block
# that Verilator ignores.
options() {
  case $1 in
    block_wrap)    echo "--unroll-count 256 --unroll-stmts 100000" ;;
    lane_position) echo "-Wno-SPECIFYIGN" ;;
  esac
}

run_test() {
  local name=$1
  local log=$build/$name.log
  local start
  local built
  local finish

  start=$(date +%s.%N)
  if [ ! -f "$unit/${name}_tb.sv" ]; then
    echo "FAIL $name (no bench)"
    return 1
  fi
  for file in $(sources "$name"); do
    if [ ! -f "$file" ]; then
      echo "missing source $file" > "$log"
      echo "FAIL $name (missing $file)"
      return 1
    fi
  done

  # BUILD
  rm -rf "$build/$name"
  if ! verilator --binary --timing --timescale 1ns/1ps -O3 -j 4 -MAKEFLAGS OPT_FAST=-O2 \
      $(options "$name") --top-module "${name}_tb" --Mdir "$build/$name" \
      "$unit/${name}_tb.sv" $(sources "$name") > "$log" 2>&1; then
    echo "FAIL $name (build, see $log)"
    return 1
  fi
  built=$(date +%s.%N)

  # RUN
  "$build/$name/V${name}_tb" >> "$log" 2>&1
  local status=$?
  finish=$(date +%s.%N)
  local times
  times=$(awk -v start="$start" -v built="$built" -v finish="$finish" \
    'BEGIN { printf "build %.1f s, run %.1f s", built - start, finish - built }')
  if [ $status -ne 0 ] || ! grep -qx "PASS $name" "$log"; then
    grep -m 5 "FAIL" "$log"
    echo "FAIL $name ($times, see $log)"
    return 1
  fi
  grep -m 1 "^$name:" "$log"
  echo "PASS $name ($times)"
}

mkdir -p "$build"
start=$(date +%s)

# The benches build and run side by side, each with its own log.
for name in $tests; do
  run_test "$name" > "$build/$name.result" 2>&1 &
done
wait

passed=0
failed=0
for name in $tests; do
  cat "$build/$name.result"
  if grep -q "^PASS $name" "$build/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "total $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
