#!/usr/bin/env bash
# Runs the landing checks, the independent ones side by side, and reports each one.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out/status"
rm -f "$out"/status/*

# Each step prints its line and the failing log's tail in one piece, so that
# steps ending together do not mix their lines.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=FAIL
  if "$@" > "$out/$name.log" 2>&1; then
    verdict=PASS
  fi
  echo "$verdict" > "$out/status/$name"
  {
    flock 9
    echo "$verdict  $name ($((SECONDS - start)) s)"
    if [ "$verdict" = FAIL ]; then
      tail -25 "$out/$name.log"
    fi
  } 9> "$out/status/print.lock"
}

# THREADS
# Three lanes of four threads, twelve in all. Only the flow lane calls make,
# so no two makes ever build the same target at once.
lane_threads=4
flow=(make NUM_CORES=$lane_threads SYNTH_THREADS=$lane_threads)

# FUNCTION
step function-kriens_attn signoff run signoff/kriens_attn.toml -D "outline=${OUTLINE:-aligned}" --only lock,design,bench,coverage,mutants \
  -j $lane_threads --out "$out/function-kriens_attn" &

step function-head_tile signoff run signoff/head_tile.toml --only lock,design,bench,coverage,mutants \
  -j $lane_threads --out "$out/function-head_tile" &
function_tile=$!

# SCRIPT CASES
# The hub model and the congestion map on small inputs counted by hand, and the hand-off's mode constraints
step cases bash -c "python3 tests/cases/hub_model_case.py --work $out/hub_model_case \
  && python3 tests/cases/congestion_map_case.py --work $out/congestion_map_case \
  && python3 tests/cases/mode_sdc_case.py --work $out/mode_sdc_case" &

# TILE THROUGH PLACEMENT
step place-head_tile "${flow[@]}" place-head_tile
step equivalence-head_tile "${flow[@]}" equivalence-head_tile
step floorplan-head_tile "${flow[@]}" check-head_tile

# TOP THROUGH PLACEMENT AND ITS CHECKS
{
  step place-kriens_attn "${flow[@]}" place-kriens_attn
  step floorplan-kriens_attn "${flow[@]}" check-kriens_attn
  step spares bash -c "${flow[*]} spare-reach && python3 tests/cases/spare_reach_case.py --work $out/spare_case && python3 tests/cases/base_layers_case.py --work $out/base_case \
    && python3 tests/cases/eco_net_case.py --work $out/eco_net_case"
  step early-kriens_attn signoff run signoff/kriens_attn.toml -D "outline=${OUTLINE:-aligned}" --early build/kriens_attn/place/kriens_attn.def \
    -j $lane_threads --out "$out/early-kriens_attn"
} &

# TILE CONSTRAINTS AND TAPS
# These take the threads of the tile's function step once it has ended.
wait "$function_tile"
step early-head_tile signoff run signoff/head_tile.toml --early build/head_tile/place/head_tile.def \
  -j $lane_threads --out "$out/early-head_tile"

wait

# SUMMARY
# A step that left no verdict did not run to its end, and fails.
passed=0
failed=0
for name in function-kriens_attn function-head_tile place-head_tile equivalence-head_tile place-kriens_attn \
  early-head_tile early-kriens_attn floorplan-head_tile floorplan-kriens_attn spares cases; do
  if [ "$(cat "$out/status/$name" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    if [ ! -e "$out/status/$name" ]; then
      echo "FAIL  $name (no verdict)"
    fi
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
