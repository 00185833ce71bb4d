#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every case
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb
period_ns=${PERIOD_NS:-1.1111}
runs=(
  "+test=workload"
  "+test=one_entry"
  "+test=late_returns"
  "+test=dropped_last"
  "+test=spills"
  "+test=config_loads"
  "+test=reset_core"
  "+test=reset_axi"
  "+test=reset_both"
  "+test=registers"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

# build once
mkdir -p "$build/logs"
echo "building the bench in $build/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module binner_tb \
  -Mdir "$build/obj" -f tb/files.f > "$build/logs/build.log" 2>&1 || {
  tail -20 "$build/logs/build.log"
  echo "bench build failed"
  exit 1
}

# run each case and keep its log
passed=0
failed=0
start_all=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vbinner_tb" $run "+period_ns=$period_ns" > "$build/logs/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/logs/$name.log" | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "^ERROR" "$build/logs/$name.log"; then
    passed=$((passed + 1))
    printf "%-28s pass  %6.2f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-28s FAIL  %6.2f s  %s\n" "$name" "$seconds" "$(grep -m1 -E '^ERROR|%Error|Assertion' "$build/logs/$name.log" || echo 'no verdict')"
  fi
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)
grep -h "^FIGURE" "$build"/logs/test=workload.log "$build"/logs/test=one_entry.log 2>/dev/null || true
printf "all runs took %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
