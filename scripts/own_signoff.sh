#!/usr/bin/env bash
set -uo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
RESULTS="${1:-$ROOT/build/flow/results/asap7/qsmp/base}"
BENCH="${2:-}"
WORK="${OWN_SIGNOFF_WORK:-$ROOT/build/own_signoff}"
LOGS="$WORK/logs"
PYTHON="${PYTHON:-python3}"

mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.rc
echo "results $RESULTS"

run() {
  local name="$1"
  shift
  local began=$SECONDS
  "$@" >"$LOGS/$name.log" 2>&1
  echo $? >"$LOGS/$name.rc"
  echo "$name took $((SECONDS - began)) s" >>"$LOGS/$name.log"
}

# THREE LANES
# The scan simulation takes one thread, each pair of clock sessions two and
# the RTL runs one, so the lanes together stay within four threads.
(
  run check_scan_shift "$PYTHON" "$ROOT/scripts/check_scan_shift.py" "$RESULTS" --work "$WORK"
) &
(
  run check_crossing_skew "$PYTHON" "$ROOT/scripts/check_crossing_skew.py" "$RESULTS" --work "$WORK"
  run check_clock_tree "$PYTHON" "$ROOT/scripts/check_clock_tree.py" "$RESULTS" --work "$WORK"
  run check_clock_slew "$PYTHON" "$ROOT/scripts/check_clock_slew.py" "$RESULTS" --work "$WORK"
) &
(
  run check_floorplan "$PYTHON" "$ROOT/scripts/check_floorplan.py" "$RESULTS/3_place.odb" "$ROOT/flow/config.mk"
  run check_slvt "$PYTHON" "$ROOT/scripts/check_slvt.py" "$RESULTS" --work "$WORK"
  run check_reset_x "$PYTHON" "$ROOT/scripts/check_reset_x.py" --work "$WORK"
  run check_latency "$PYTHON" "$ROOT/scripts/check_latency.py" ${BENCH:+--bench "$BENCH"} --work "$WORK"
  run spare_cells openroad -python -exit "$ROOT/flow/scripts/spare_list.py" "$RESULTS/6_final.odb" \
    "$WORK/spare_cells.txt" "$ROOT/signoff/qsmp.toml"
) &
wait

# VERDICTS
passed=0
failed=0
for name in check_floorplan check_slvt check_scan_shift check_reset_x check_crossing_skew check_clock_tree \
            check_latency check_clock_slew spare_cells; do
  echo
  echo "== $name"
  if [[ ! -f "$LOGS/$name.rc" ]]; then
    echo "$name did not run"
    failed=$((failed + 1))
    continue
  fi
  cat "$LOGS/$name.log"
  case "$(cat "$LOGS/$name.rc")" in
    0) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
