#!/bin/bash
# checks run on every landing; each prints PASS or FAIL, then one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/check
rm -rf "$out"
mkdir -p "$out"
begin=$SECONDS

# The CI machine has 15 cores. The top's mutants are the longest step, so the
# top's function checks get the largest share, and the slice flow's share
# goes to the slice's early run and the views once placement is done.
cores=${CHECK_CORES:-15}
top_cores=$((cores * 7 / 15 > 1 ? cores * 7 / 15 : 1))
slice_cores=$((cores * 4 / 15 > 1 ? cores * 4 / 15 : 1))
flow_cores=$((cores - top_cores - slice_cores > 1 ? cores - top_cores - slice_cores : 1))

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "$out/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s, log $out/$name.log)" > "$out/$name.result"
    tail -n 40 "$out/$name.log" >> "$out/$name.result"
  fi
}

passed() {
  grep -q '^PASS' "$out/$1.result" 2>/dev/null
}

# function checks of each level, then the mutants
slice_function() {
  step slice_function signoff run signoff/rsu_slice.toml -j "$slice_cores" \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_slice"
}

top_function() {
  step top_function signoff run signoff/rsu_top.toml -j "$top_cores" \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_top"
}

# the counter proof stands in for the bench on the counters' upper bits,
# and must fail on a counter that drops bit 23
counter_proof() {
  step counter_proof make counter-proof
  step counter_proof_fault make counter-proof-fault
  step reg_powerup make reg-powerup
}

# slice flow through placement and the floorplan targets, then the slice's
# constraints early, the slice's views and the top's constraints on them
slice_flow() {
  step slice_place make slice-check NUM_THREADS="$flow_cores"
  passed slice_place || return
  step slice_early signoff run signoff/rsu_slice.toml -j "$flow_cores" \
    --early build/rsu_slice/3_2_detail_place.odb --out "$out/early_slice" &
  step top_views make -j 3 top-views NUM_THREADS=1 TOP_SLICE_ODB=build/rsu_slice/3_2_detail_place.odb
  passed top_views || return
  wait "$synth_pid"
  passed top_synth || return
  step reset_reach make reset-reach &
  step reset_reach_fault make reset-reach-fault NUM_THREADS=1 &
  step top_early signoff run signoff/rsu_top.toml -j "$flow_cores" \
    --early build/rsu_top/1_synth.v --out "$out/early_top"
}

slice_function &
top_function &
counter_proof &
step top_synth make top-synth NUM_THREADS=1 &
synth_pid=$!
slice_flow
wait

steps="slice_function top_function counter_proof counter_proof_fault reg_powerup slice_place slice_early top_synth top_views reset_reach reset_reach_fault top_early"
passed=0
failed=0
for name in $steps; do
  if [ ! -f "$out/$name.result" ]; then
    echo "FAIL $name (not run)"
    failed=$((failed + 1))
    continue
  fi
  cat "$out/$name.result"
  if passed "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed in $((SECONDS - begin)) s"
[ "$failed" -eq 0 ]
