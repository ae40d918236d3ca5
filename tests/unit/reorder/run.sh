#!/usr/bin/env bash
# Reorder unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/reorder}
seed=${1:-1}

# Build the harness
echo "reorder: building in $build"
mkdir -p "$build"
verilator --cc --exe --build -j 4 --assert -Wall -Wno-fatal \
  --top-module ras_reorder -Mdir "$build" -o reorder_test \
  "$root/rtl/ras_reorder.sv" \
  "$root/rtl/ras_sram_256x128.sv" \
  "$root/tb/models/fakeram_256x128.sv" \
  "$root/rtl/ras_clock_gate.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/reorder/reorder_test.cpp" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run it
echo "reorder: running with seed $seed"
"$build/reorder_test" "$seed"
