#!/usr/bin/env bash
# Continuous integration checks, in order, with a count of passes and failures
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $out/$name.log:"
    tail -30 "$out/$name.log"
  fi
}

# A run that must end in SIGNOFF PARTIAL or SIGNOFF OPEN; anything else fails.
signoff_partial() {
  local log=$1
  shift
  signoff "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$log" | grep -q "^SIGNOFF \(PARTIAL\|OPEN\)"
}

must_fail() {
  ! "$@"
}

step lock signoff lock
step function signoff_partial "$out/function.verdict" run signoff/atsugi_pc.toml -j "$threads" \
  --only lock,design,bench,mutants,coverage --out "$out/signoff-function"
step model python3 model/test_model.py
step schedule python3 model/schedule.py --fft 17 --multiply 6
step schedule_bad must_fail python3 model/schedule.py --fft 60 --multiply 6
step flow make ci-flow THREADS="$threads"
step floorplan_bad make check-floorplan-bad
step early signoff_partial "$out/early.verdict" run signoff/atsugi_pc.toml -j "$threads" \
  --early build/atsugi_pc/4_place_global.odb --out "$out/signoff-early"
step scan_shift scripts/scan_shift.sh
step scan_shift_bad must_fail scripts/scan_shift.sh tests/cases/scan_shift_skip_flop.tcl
step fourstate scripts/fourstate.sh
step fourstate_bad must_fail scripts/fourstate.sh tests/cases/fourstate_no_vclk_reset.args

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
