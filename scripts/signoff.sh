#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

make_command=${MAKE_COMMAND:-make}
report=${SIGNOFF_REPORT:-build/signoff}
pending=${PENDING:-signoff/pending}
dry_run=${SIGNOFF_DRY_RUN:-0}
only=" $* "

mkdir -p "$report/steps"
summary=$report/summary.txt
rows=()
names=""
stopped=""

# Project checks by the name that the pending list gives them
declare -A check_names=(
  [flat-timing]=flat_timing
  [clock-flat]=flat_clock
  [clock-tile]=tile_clock
  [tile-budgets]=tile_budgets
  [vt-share]=vt_share
  [reset-x]=reset_x
  [scan-shift]=scan_shift
  [check-head_tile]=floorplan_head_tile
  [check-kriens_attn]=floorplan_kriens_attn
)

listed() {
  [ -f "$pending" ] && awk -v name="$1" '$1 == name { found = 1 } END { exit !found }' "$pending"
}

row() {
  rows+=("$(printf '%-24s %-8s %8s  %s' "$1" "$2" "$3" "$4")")
  names+=" $1 "
}

# A step runs unless an earlier one has stopped the release or the command line names other steps. A sign-off run
# judges its own pending rows and passes with PASS or OPEN. A project check that fails passes as OPEN only when the
# pending list has a row of its name. Any other miss stops the release.
step() {
  local name=$1 kind=$2
  shift 2
  local log=$report/steps/$name.log
  local start status seconds result verdict
  if [ -n "$stopped" ] || { [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; }; then
    row "$name" "not run" - "$*"
    return
  fi
  if [ "$dry_run" = 1 ]; then
    row "$name" "dry run" - "$*"
    return
  fi

  start=$(date +%s%N)
  "$@" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.0f", (end - start) / 1e9 }')
  result=FAIL
  if [ "$kind" = signoff ]; then
    verdict=$(grep '^SIGNOFF ' "$log" | tail -1 | awk '{ print $2 }')
    if [ "$status" -eq 0 ] && { [ "$verdict" = PASS ] || [ "$verdict" = OPEN ]; }; then
      result=$verdict
    fi
  elif [ "$status" -eq 0 ]; then
    result=PASS
  elif [ "$kind" = check ] && listed "$name"; then
    result=OPEN
  fi

  if [ "$result" = FAIL ]; then
    stopped=$name
    tail -25 "$log"
  fi
  row "$name" "$result" "$seconds" "$*"
  echo "$result  $name ($seconds s)"
}

# LAYOUTS
step build make "$make_command" final-head_tile abstract-head_tile final-kriens_attn

# SIGN-OFF RUNS
# The top's configuration takes the outline that make built
outline=${OUTLINE:-aligned}
step signoff_head_tile signoff signoff run signoff/head_tile.toml --record -j 8 --out build/signoff/head_tile
step signoff_kriens_attn signoff signoff run signoff/kriens_attn.toml -D "outline=$outline" --record -j 8 \
  --out build/signoff/kriens_attn

# PROJECT CHECKS
# The parts of the checks target run one at a time, so that each has its own result and time
parts=$("$make_command" -pn --eval='list-checks:' list-checks 2>/dev/null | sed -n 's/^checks: *//p' | head -1)
parts=${parts//.WAIT/}
if [ -z "${parts// /}" ]; then
  echo "the checks target has no parts"
  exit 1
fi
for target in $parts check-head_tile check-kriens_attn; do
  name=${check_names[$target]:-${target//-/_}}
  step "$name" check "$make_command" -k "$target" CHECK_STAGE=final CHECK_THREADS=4
done

# HAND-OFF
step handoff make "$make_command" handoff

# SUMMARY
for name in "$@"; do
  if [[ "$names" != *" $name "* ]]; then
    echo "no step is named $name"
    exit 1
  fi
done
{
  printf '%-24s %-8s %8s  %s\n' step result seconds command
  printf '%s\n' "${rows[@]}"
  if [ -n "$stopped" ]; then
    echo "signoff: FAIL at $stopped"
  elif [ "$dry_run" = 1 ]; then
    echo "signoff: dry run, no step ran"
  elif [ "$only" != "  " ]; then
    echo "signoff: only $* ran, and passed or is listed as pending; this is no release"
  else
    echo "signoff: every step passed or is listed as pending"
  fi
} > "$summary"
cat "$summary"
[ -z "$stopped" ]
