#!/usr/bin/env bash
# Testbench runs

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/bench.sh [--simulator] [--no-build] [RUN ...]"
  echo "  Builds the testbench in Verilator and runs every case under tests/cases,"
  echo "  or the named ones. --simulator runs them in the team simulator instead,"
  echo "  whose command line (up to its file and top options) comes from BENCH_SIMULATOR."
  echo "  RTL_LIST names the RTL file list (default rtl/files.f)."
}

simulator=0
build=1
runs=()
for argument in "$@"; do
  case "$argument" in
    --simulator) simulator=1 ;;
    --no-build) build=0 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) runs+=("$argument") ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  for directory in tests/cases/*/; do
    runs+=("$(basename "$directory")")
  done
fi

work=${BENCH_WORK:-build/bench}
rtl_list=${RTL_LIST:-rtl/files.f}
period_ns=1
mkdir -p "$work/logs"

# Collect sources
if [ ! -f "$rtl_list" ]; then
  echo "bench: no RTL file list at $rtl_list"
  exit 2
fi
files="$work/files.f"
{
  cat "$rtl_list"
  ls tb/models/*.sv 2>/dev/null
  echo tb/ras_tb.sv
} > "$files"

# Build in Verilator
if [ "$simulator" -eq 0 ] && [ "$build" -eq 1 ]; then
  echo "bench: building in Verilator"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ras_tb \
      --build-jobs 4 --Mdir "$work/verilator" -o ras_tb -f "$files" > "$work/logs/build.log" 2>&1; then
    tail -20 "$work/logs/build.log"
    echo "bench: build failed, see $work/logs/build.log"
    exit 1
  fi
  echo "bench: built in $(( $(date +%s) - start )) s"
fi

if [ "$simulator" -eq 1 ] && [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "bench: set BENCH_SIMULATOR to the simulator's run command"
  exit 2
fi

# Run each case
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$work/logs/$run.log"
  start=$(date +%s.%N)
  if [ "$simulator" -eq 1 ]; then
    log="$work/logs/$run.simulator.log"
    $BENCH_SIMULATOR -f "$files" --top ras_tb "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  else
    "$work/verilator/ras_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf "%-10s PASS  %6.1f s\n" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-10s FAIL  %6.1f s  (%s)\n" "$run" "$seconds" "$log"
    grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | grep -v '^FIGURE cycles' | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
