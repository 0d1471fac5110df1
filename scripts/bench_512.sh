#!/usr/bin/env bash
# Every bench run at TRANSFORM_LENGTH 512 on the case set in tests/cases/len512
set -uo pipefail
cd "$(dirname "$0")/.." || exit 2

cases=${BENCH_CASES:-tests/cases/len512}
build=${BENCH_BUILD:-build/bench_512}
jobs=${BENCH_JOBS:-3}

verdict() {
  echo "BENCH_512 $1"
  [ "$1" = PASS ] && exit 0
  exit 1
}

for tool in verilator python3; do
  command -v $tool >/dev/null 2>&1 || verdict "FAIL: $tool not found"
done
[ -f "$cases/sizes.vh" ] || verdict "FAIL: $cases/sizes.vh not found"
grep -q "^localparam int TRANSFORM_LENGTH = 512;" "$cases/sizes.vh" ||
  verdict "FAIL: $cases/sizes.vh does not give TRANSFORM_LENGTH 512"

# Sources and runs from design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  verdict "FAIL: design.json cannot be read"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || verdict "FAIL: design.json lists no bench runs"

rm -rf "$build"
mkdir -p "$build/rtl" || verdict "FAIL: cannot create $build"

# The bench may not override a parameter of the design, so the top is compiled from a copy
# whose TRANSFORM_LENGTH default is 512.
top_rtl=rtl/atsugi_pc.sv
sed 's/^\( *parameter int TRANSFORM_LENGTH *= *\)[0-9][0-9]*/\1512/' "$top_rtl" >"$build/rtl/atsugi_pc.sv"
grep -q "^ *parameter int TRANSFORM_LENGTH *= *512\b" "$build/rtl/atsugi_pc.sv" ||
  verdict "FAIL: no TRANSFORM_LENGTH parameter found in $top_rtl"
rtl=${rtl/$top_rtl/$build/rtl/atsugi_pc.sv}
[[ " $rtl " == *" $build/rtl/atsugi_pc.sv "* ]] || verdict "FAIL: design.json does not list $top_rtl"

# Build
# The flags are those of the sign-off bench build, with the case set given to the bench.
echo "verilator: $top on $cases"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    "-DCASES=\"$cases\"" "-DCASE_SIZES=\"$cases/sizes.vh\"" \
    --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 --build-jobs "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" \
    --top-module "$top" -o bench -I. model/verilog/*.v $rtl $bench >"$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  verdict "FAIL: the build failed (log in $build/build.log)"
fi

# Runs, a few at a time
run_one() {
  local plusargs=$1
  local name=${plusargs//+/}
  name=${name// /,}
  local log=$build/run.$name.log
  local start=$(date +%s)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=12.5 >"$log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local result=PASS
  if [ $status -ne 0 ]; then
    result="FAIL (exit $status)"
  elif grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result=FAIL
  elif [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    result="FAIL (no verdict)"
  fi
  echo "$name $seconds s $result" >"$log.result"
}

running=0
for plusargs in "${runs[@]}"; do
  run_one "$plusargs" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Results
failed=0
for plusargs in "${runs[@]}"; do
  name=${plusargs//+/}
  name=${name// /,}
  log=$build/run.$name.log
  if [ -f "$log.result" ]; then
    cat "$log.result"
    grep -q " PASS$" "$log.result" || { failed=$((failed + 1)); grep "BENCH FAIL" "$log" | head -5; }
  else
    echo "$name: no result"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" 2>/dev/null | sed "s/^/  /"
done

worst=$(grep -h "^FIGURE stop_ack_cycles" "$build"/run.*.log 2>/dev/null | awk '$3 > w {w = $3} END {if (NR) print w}')
[ -n "$worst" ] && echo "stop_ack_cycles, worst over every run that stops: $worst"

[ $failed -eq 0 ] || verdict "FAIL: $failed of ${#runs[@]} runs failed (logs in $build)"
verdict PASS
