#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail

LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

# Early runs and --only runs judge no power, so the lane reads an empty
# list of feed points.
EMPTY_SOURCES=$LOG_DIR/no_power_sources.toml
echo "# no feed points: this run judges no power" > "$EMPTY_SOURCES"

# run_check NAME COMMAND...: runs one check, logs it, records its result
run_check() {
  local name=$1
  shift
  local log="$LOG_DIR/$name.log"
  local start=$SECONDS
  echo "ci: $name: start: $*"
  if "$@" > "$log" 2>&1; then
    echo pass > "$LOG_DIR/$name.result"
    echo "ci: $name: pass ($((SECONDS - start)) s)"
  else
    echo fail > "$LOG_DIR/$name.result"
    echo "ci: $name: FAIL ($((SECONDS - start)) s); last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# Five streams run side by side on the machine's cores: the quick checks,
# the lane's verification, the partition's verification, the partition's
# flow and the lane's synthesis. Each names its thread count; together they
# take about the machine's 15 cores. The stamps of a make are safe to
# evaluate from several makes at once.
QUICK_THREADS=${QUICK_THREADS:-1}
LANE_FN_THREADS=${LANE_FN_THREADS:-5}
PART_FN_THREADS=${PART_FN_THREADS:-3}
PLACE_THREADS=${PLACE_THREADS:-6}

quick_checks() {
  run_check lock signoff lock
  run_check model python3 -m pytest -q model/tests
  run_check slvt-selftest make check-slvt-selftest THREADS="$QUICK_THREADS"
  run_check flat-shift-selftest make check-flat-shift-selftest
  run_check fourstate make check-fourstate
  run_check part-unit make check-part-unit THREADS="$QUICK_THREADS"
}

lane_verification() {
  run_check lane-function signoff run -j "$LANE_FN_THREADS" signoff/mlse_lane.toml \
    -D power_sources="$EMPTY_SOURCES" --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_lane_function
}

part_verification() {
  run_check part-function signoff run -j "$PART_FN_THREADS" signoff/mlse_part.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_part_function
}

# The checks on the placed partition read it and nothing else, so they
# run side by side once it is placed.
part_flow() {
  run_check place-part make place-part THREADS="$PLACE_THREADS"
  run_check check-fp-part make check-fp-part THREADS=1 &
  run_check check-fp-part-selftest make check-fp-part-selftest THREADS=1 &
  run_check early-part make early-part THREADS=2 &
  run_check check-scan-part make check-scan-part THREADS=1 &
  wait
}

lane_synthesis() {
  run_check synth-lane make synth-lane THREADS=2
  run_check early-lane make early-lane THREADS=2
}

# the platform first, so that no stream builds it
run_check setup make setup

quick_checks &
lane_verification &
part_verification &
part_flow &
lane_synthesis &
wait

# both levels' netlists are there now
run_check check-slvt make check-slvt THREADS=1

# summary
passed=$(grep -l '^pass$' "$LOG_DIR"/*.result | wc -l)
failed=$(grep -l '^fail$' "$LOG_DIR"/*.result | wc -l)
echo "ci: failed checks: $(grep -l '^fail$' "$LOG_DIR"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
