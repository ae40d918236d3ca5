#!/usr/bin/env bash
# Proof of the since_fire limit

# The raster sequencer is compared with a copy whose counter saturates at
# another limit, by property-directed reachability on a miter. At 10 the copy
# must equal the design in every cycle after reset, and at 7 the same proof
# must fail, which shows that the miter sees a difference.

set -euo pipefail
cd "$(dirname "$0")/.."
work=${BUILD_DIR:-build}/formal/since_fire
mkdir -p "$work"

# Write the changed copy and the job for one limit
make_job() {
  local limit=$1
  local dir=$work/limit$limit
  rm -rf "$dir"
  mkdir -p "$dir"
  sed -e 's/^module ras_raster_sequencer /module ras_raster_sequencer_changed /' \
      -e "s/end else if (since_fire < 4'(ROW_CYCLES)) begin/end else if (since_fire < 4'd$limit) begin/" \
      rtl/ras_raster_sequencer.sv > "$dir/ras_raster_sequencer_changed.sv"
  if ! grep -q "since_fire < 4'd$limit" "$dir/ras_raster_sequencer_changed.sv"; then
    echo "since_fire: the counter's limit was not found in rtl/ras_raster_sequencer.sv"
    exit 1
  fi
  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo "[engines]"
    echo "abc pdr"
    echo "[script]"
    echo "read_slang --top since_fire_miter ICGx1_ASAP7_75t_R.sv ras_clock_gate.sv ras_raster_sequencer.sv ras_raster_sequencer_changed.sv since_fire_miter.sv"
    echo "prep -top since_fire_miter"
    echo "[files]"
    echo "$PWD/tb/models/ICGx1_ASAP7_75t_R.sv"
    echo "$PWD/rtl/ras_clock_gate.sv"
    echo "$PWD/rtl/ras_raster_sequencer.sv"
    echo "$PWD/$dir/ras_raster_sequencer_changed.sv"
    echo "$PWD/formal/since_fire_miter.sv"
  } > "$dir/job.sby"
}

# Prove the limit of 10 equal
make_job 10
echo "since_fire: proving a limit of 10 equal to the design"
if ! sby -f "$work/limit10/job.sby" > "$work/limit10.log" 2>&1; then
  tail -20 "$work/limit10.log"
  echo "since_fire: FAIL, the limit of 10 was not proved equal"
  exit 1
fi
grep -q "DONE (PASS" "$work/limit10.log" || { echo "since_fire: FAIL, no PASS in the proof's log"; exit 1; }
echo "since_fire: limit 10 proved equal"

# Show that a limit of 7 differs
make_job 7
echo "since_fire: checking that a limit of 7 differs"
if sby -f "$work/limit7/job.sby" > "$work/limit7.log" 2>&1; then
  echo "since_fire: FAIL, the miter found no difference at a limit of 7"
  exit 1
fi
grep -q "DONE (FAIL" "$work/limit7.log" || { tail -20 "$work/limit7.log"; echo "since_fire: FAIL, the check at 7 ended without a counterexample"; exit 1; }
echo "since_fire: limit 7 differs, as it must"
echo "since_fire: PASS"
