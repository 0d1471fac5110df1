#!/usr/bin/env bash
# Continuous integration checks in three lanes side by side, with a count of passes and failures
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
began=$(date +%s)

# Thread shares
# The flow lane and the function lane hold most of the cores and one core runs the short checks.
# Every tool is pinned to its lane's share, so the lanes together never ask for more than CI_THREADS.
# The placed-database checks run two at a time, the scan shift's OpenROAD session taking 4 threads.
total_threads=${CI_THREADS:-15}
flow_threads=${FLOW_THREADS:-$(( (total_threads + 1) / 2 ))}
function_threads=${FUNCTION_THREADS:-$(( total_threads - flow_threads - 1 ))}
scan_threads=4
if [ "$function_threads" -lt 1 ] || [ "$flow_threads" -le "$scan_threads" ] \
    || [ $(( flow_threads + function_threads + 1 )) -gt "$total_threads" ]; then
  echo "thread shares do not fit: flow $flow_threads, function $function_threads, short checks 1, total $total_threads"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "threads: flow lane $flow_threads, function lane $function_threads, short checks 1 (of $total_threads)"

steps=(lock model schedule schedule_bad fourstate fourstate_bad function
  flow early scan_shift floorplan_bad scan_shift_bad)

# Step runner
# A step writes its own log and result file. Its log is printed whole when it ends, under a lock so
# that lanes never interleave their blocks.
report() {
  local name=$1 verdict seconds lines
  read -r verdict seconds < "$out/$name.result"
  lines=$(wc -l < "$out/$name.log")
  {
    flock 9
    echo "=== $verdict $name ($seconds s)"
    if [ "$lines" -gt 300 ]; then
      echo "... first $(( lines - 300 )) lines left out, whole log in $out/$name.log"
    fi
    tail -n 300 "$out/$name.log"
    echo
  } 9>> "$out/print.lock"
}

step() {
  local name=$1 start verdict
  shift
  start=$(date +%s)
  echo "start $name"
  if "$@" > "$out/$name.log" 2>&1; then verdict=PASS; else verdict=FAIL; fi
  echo "$verdict $(( $(date +%s) - start ))" > "$out/$name.result"
  report "$name"
}

not_run() {
  local name=$1 reason=$2
  echo "not run: $reason" > "$out/$name.log"
  echo "FAIL 0" > "$out/$name.result"
  report "$name"
}

passed() {
  [ "$(cut -d' ' -f1 "$out/$1.result" 2>/dev/null)" = PASS ]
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

# Short checks, one thread
# NumPy is held to one thread, since its BLAS would otherwise take every core.
short_lane() {
  step lock signoff lock
  step model env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/test_model.py
  step schedule python3 model/schedule.py --fft 17 --multiply 6
  step schedule_bad must_fail python3 model/schedule.py --fft 60 --multiply 6
  step fourstate scripts/fourstate.sh
  step fourstate_bad must_fail env FOURSTATE_BUILD=build/fourstate_bad \
    scripts/fourstate.sh tests/cases/fourstate_no_vclk_reset.args
}

# Bench, mutants and coverage
function_lane() {
  step function signoff_partial "$out/function.verdict" run signoff/atsugi_pc.toml -j "$function_threads" \
    --only lock,design,bench,mutants,coverage --out "$out/signoff-function"
}

# Flow through global placement, then the checks of the placed database
flow_lane() {
  step flow make ci-flow THREADS="$flow_threads"
  if ! passed flow; then
    for name in early scan_shift floorplan_bad scan_shift_bad; do
      not_run "$name" "the flow failed, so there is no placed database"
    done
    return
  fi

  step early signoff_partial "$out/early.verdict" run signoff/atsugi_pc.toml -j $(( flow_threads - scan_threads )) \
    --early build/atsugi_pc/4_place_global.odb --out "$out/signoff-early" &
  step scan_shift scripts/scan_shift.sh &
  wait

  step floorplan_bad make check-floorplan-bad OPENROAD="openroad -threads 1" &
  step scan_shift_bad must_fail env SCAN_SHIFT_BUILD=build/scan_shift_bad \
    scripts/scan_shift.sh tests/cases/scan_shift_skip_flop.tcl &
  wait
}

short_lane &
function_lane &
flow_lane &
wait

# Summary
# A step without a result file never ran to its end and counts as failed.
passes=0
failures=()
echo "step            result  seconds"
for name in "${steps[@]}"; do
  verdict=FAIL
  seconds=-
  if [ -f "$out/$name.result" ]; then
    read -r verdict seconds < "$out/$name.result"
  fi
  printf "%-15s %-7s %s\n" "$name" "$verdict" "$seconds"
  if [ "$verdict" = PASS ]; then
    passes=$(( passes + 1 ))
  else
    failures+=("$name")
  fi
done
echo "wall time $(( $(date +%s) - began )) s"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passes passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
