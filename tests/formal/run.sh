#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tests/formal
build=${QSMP_FORMAL_BUILD:-$root/build/formal}
limit=${QSMP_FORMAL_TIMEOUT:-1800}

usage() {
  echo "usage: $0 [--control]" >&2
  exit 2
}

mode=proofs
case ${1:-} in
  "") ;;
  --control) mode=control ;;
  *) usage ;;
esac

# TOOLS

missing=0
for tool in yosys yosys-abc yosys-smtbmc sby z3 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool $tool"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# SOURCES AND MUTANTS

rm -rf "$build"
mkdir -p "$build/src"
for file in qsmp_cfg_port.sv qsmp_clkgen.sv qsmp_sync.sv qsmp_reset_sync.sv qsmp_clock_mux.sv qsmp_icg.sv \
            qsmp_hist.sv qsmp_hist_bank.sv qsmp_entropy.sv; do
  cp "$root/rtl/$file" "$build/src/" || exit 1
done
cp "$formal"/*.sv "$formal"/*.v "$build/src/" || exit 1
cp "$formal/port.sby" "$formal/hist.sby" "$build/" || exit 1

# Each mutant is a copy of one RTL file with its module renamed and one line
# replaced, as sign-off applies it to the one instance under proof.
read_enable="      assign read_enable = (lane_valid[lane] && lane_side[lane] == side) || (scanning && scan_side == side);"
mutate() {
  python3 "$formal/mutate.py" "$root/rtl/$1" "$build/src/$2" "$3" "$4" "$5" >> "$build/mutants.log" || return 1
}
mutate qsmp_cfg_port.sv qsmp_cfg_port_96.sv qsmp_cfg_port \
  "      acknowledge <= 1'b0;" "acknowledge <= capture || request_seen && acknowledge;" &&
mutate qsmp_cfg_port.sv qsmp_cfg_port_control.sv qsmp_cfg_port \
  "        acknowledge <= 1'b0;" "acknowledge <= acknowledge;" &&
mutate qsmp_hist.sv qsmp_hist_101.sv qsmp_hist "$read_enable" \
  "assign read_enable = ((lane == 0 && side == 1 ? 1'b1 : lane_valid[lane]) && lane_side[lane] == side) || (scanning && scan_side == side);" &&
mutate qsmp_hist.sv qsmp_hist_108.sv qsmp_hist "$read_enable" \
  "assign read_enable = (lane == 1 && side == 1) || (lane_valid[lane] && lane_side[lane] == side) || (scanning && scan_side == side);" &&
mutate qsmp_hist.sv qsmp_hist_control.sv qsmp_hist "$read_enable" \
  "assign read_enable = !(lane == 0 && side == 0) && ((lane_valid[lane] && lane_side[lane] == side) || (scanning && scan_side == side));"
if [ $? -ne 0 ]; then
  cat "$build/mutants.log"
  echo "FAIL mutants (an RTL line to mutate was not found)"
  echo "0 passed, 1 failed"
  exit 1
fi

# JOBS

# One sby task at a time, because the tasks of one .sby file share its
# status database.
run_task() {
  local file=$1
  local task=$2
  local log=$build/${file%.sby}_$task.log
  (cd "$build" && timeout "$limit" sby -f "$file" "$task" > "$log" 2>&1)
}

passed=0
failed=0

# A proof passes when every one of its tasks is proven.
prove() {
  local name=$1
  local file=$2
  shift 2
  local start
  local task
  local status
  start=$(date +%s)
  for task in "$@"; do
    run_task "$file" "$task"
    status=$?
    if [ $status -ne 0 ]; then
      local log=$build/${file%.sby}_$task.log
      case $status in
        2) echo "FAIL $name ($task: counterexample, $(grep -m 1 'failed assertion' "$log" | sed 's/.*failed assertion //'))" ;;
        4) echo "FAIL $name ($task: undecided, induction failed)" ;;
        124) echo "FAIL $name ($task: undecided, over $limit s)" ;;
        *) echo "FAIL $name ($task: sby status $status, see $log)" ;;
      esac
      failed=$((failed + 1))
      return
    fi
  done
  echo "PASS $name ($(( $(date +%s) - start )) s)"
  passed=$((passed + 1))
}

# A control passes when its task finds a counterexample.
refute() {
  local name=$1
  local file=$2
  local task=$3
  local start
  local status
  local log=$build/${file%.sby}_$task.log
  start=$(date +%s)
  run_task "$file" "$task"
  status=$?
  if [ $status -eq 2 ] && grep -q "failed assertion" "$log"; then
    echo "PASS $name (counterexample in $(( $(date +%s) - start )) s: $(grep -m 1 'failed assertion' "$log" | sed 's/.*failed assertion //'))"
    passed=$((passed + 1))
  else
    echo "FAIL $name (no counterexample, sby status $status, see $log)"
    failed=$((failed + 1))
  fi
}

start=$(date +%s)
if [ "$mode" = proofs ]; then
  prove mutant_96_functional port.sby func_level0 func_level1 func_compare
  prove mutant_96_scan port.sby scan
  prove mutant_101 hist.sby mutant_101
  prove mutant_108 hist.sby mutant_108
else
  refute control_96_functional port.sby control_func
  refute control_96_scan port.sby control_scan
  refute control_hist hist.sby control
  refute bare_port_96 port.sby alone
  refute bare_hist_108 hist.sby strict_108
fi

echo "total $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
