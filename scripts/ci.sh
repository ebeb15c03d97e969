#!/usr/bin/env bash
# Runs the landing checks in order and reports each one.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$out/$name.log"
  fi
}

# FUNCTION
step function-kriens_attn signoff run signoff/kriens_attn.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/function-kriens_attn"
step function-head_tile signoff run signoff/head_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/function-head_tile"

# FLOW THROUGH PLACEMENT
step place-head_tile make place-head_tile
step equivalence-head_tile make equivalence-head_tile
step place-kriens_attn make place-kriens_attn

# CONSTRAINTS AND TAPS
step early-head_tile signoff run signoff/head_tile.toml --early build/head_tile/place/head_tile.def --out "$out/early-head_tile"
step early-kriens_attn signoff run signoff/kriens_attn.toml --early build/kriens_attn/place/kriens_attn.def --out "$out/early-kriens_attn"

# FLOORPLAN AND SCAN TARGETS
step floorplan-head_tile make check-head_tile
step floorplan-kriens_attn make check-kriens_attn

echo "$passed passed, $failed failed"
test "$failed" -eq 0
