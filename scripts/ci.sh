#!/usr/bin/env bash
# Continuous integration checks side by side on a shared thread pool, with a count of passes and failures
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
began=$(date +%s)

# Thread pool
# Every step takes its pinned thread count from a pool of CI_THREADS before it starts and gives it
# back when it ends. A lane that finishes early thus leaves its cores to the steps still waiting,
# whichever lane turns out the longest as the bench and the flow change.
total_threads=${CI_THREADS:-15}
flow_threads=${FLOW_THREADS:-8}
function_threads=${FUNCTION_THREADS:-6}
early_threads=4
scan_threads=4
pool=$out/pool
echo "$total_threads" > "$pool"
for count in "$flow_threads" "$function_threads" "$early_threads" "$scan_threads"; do
  if [ "$count" -lt 1 ] || [ "$count" -gt "$total_threads" ]; then
    echo "a step's thread count of $count does not fit a pool of $total_threads"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "thread pool $total_threads: flow $flow_threads, function checks $function_threads, early sign-off $early_threads," \
  "scan shift $scan_threads, other steps 1"

take() {
  until (
    flock 8
    read -r free < "$pool"
    [ "$free" -ge "$1" ] && echo $(( free - $1 )) > "$pool"
  ) 8>> "$pool.lock"; do
    sleep 5
  done
}

give() {
  (
    flock 8
    read -r free < "$pool"
    echo $(( free + $1 )) > "$pool"
  ) 8>> "$pool.lock"
}

steps=(lock model schedule schedule_bad npc_pairs antenna_views fourstate fourstate_bad function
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
  local name=$1 threads=$2 start verdict
  shift 2
  take "$threads"
  touch "$out/$name.started"
  start=$(date +%s)
  echo "start $name (threads: $threads)"
  if "$@" > "$out/$name.log" 2>&1; then verdict=PASS; else verdict=FAIL; fi
  give "$threads"
  echo "$verdict $(( $(date +%s) - start ))" > "$out/$name.result"
  report "$name"
}

not_run() {
  local name=$1 reason=$2
  echo "not run: $reason" > "$out/$name.log"
  echo "FAIL 0" > "$out/$name.result"
  report "$name"
}

started() {
  until [ -f "$out/$1.started" ] || ! kill -0 "$2" 2>/dev/null; do
    sleep 1
  done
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

# Short checks
# NumPy is held to one thread, since its BLAS would otherwise take every core.
short_lane() {
  step lock 1 signoff lock
  step model 1 env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/test_model.py
  step schedule 1 python3 model/schedule.py
  step schedule_bad 1 must_fail python3 model/schedule.py --fft 60 --multiply 6
  step npc_pairs 1 make npc-pairs
  step antenna_views 1 make antenna-views-cases
}

# Bench, mutants and coverage
function_lane() {
  step function "$function_threads" signoff_partial "$out/function.verdict" run signoff/atsugi_pc.toml \
    -j "$function_threads" --only lock,design,bench,mutants,coverage --out "$out/signoff-function"
}

# Flow through global placement, then the checks of the placed database side by side
flow_lane() {
  step flow "$flow_threads" make ci-flow THREADS="$flow_threads"
  if ! passed flow; then
    for name in early scan_shift floorplan_bad scan_shift_bad; do
      not_run "$name" "the flow failed, so there is no placed database"
    done
    return
  fi

  step early "$early_threads" signoff_partial "$out/early.verdict" run signoff/atsugi_pc.toml -j "$early_threads" \
    --early build/atsugi_pc/4_place_global.odb --out "$out/signoff-early" &
  step scan_shift "$scan_threads" scripts/scan_shift.sh &
  step floorplan_bad 1 make check-floorplan-bad OPENROAD="openroad -threads 1" &
  step scan_shift_bad "$scan_threads" must_fail env SCAN_SHIFT_BUILD=build/scan_shift_bad \
    scripts/scan_shift.sh tests/cases/scan_shift_skip_flop.tcl &
  wait
}

# The flow and the function checks take their threads first, so that the one-thread steps queue
# behind them and never hold up the longest steps.
flow_lane &
started flow $!
function_lane &
started function $!
short_lane &
step fourstate 1 scripts/fourstate.sh &
step fourstate_bad 1 must_fail env FOURSTATE_BUILD=build/fourstate_bad \
  scripts/fourstate.sh tests/cases/fourstate_no_vclk_reset.args &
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
