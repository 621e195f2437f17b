#!/usr/bin/env bash
# ==========================================================================
# ci.sh : checks run on every landing
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

results=()
failures=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log" 2>&1; then
    results+=("ok    $name ($((SECONDS - start)) s)")
  else
    results+=("FAIL  $name ($((SECONDS - start)) s), see $log")
    failures=$((failures + 1))
    tail -n 25 "$log"
  fi
}

# step_open KEY NAME COMMAND: a failure that signoff/pending lists under KEY is
# an open item, not a failed landing.
step_open() {
  local key=$1
  shift
  local before=$failures
  step "$@"
  if [ "$failures" -gt "$before" ] && grep -q "^$key[[:space:]]" signoff/pending 2> /dev/null; then
    failures=$before
    results[-1]="open  $1 (listed in signoff/pending as $key)"
  fi
}

# background KEY NAME COMMAND: a step that runs beside the ones that follow;
# collect takes its result. KEY is as for step_open, or - for none.
background_steps=()

background() {
  local key=$1 name=$2
  shift 2
  rm -f "build/ci/$name.status"
  echo "=== $name (in the background)"
  (
    start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then status=0; else status=1; fi
    echo "$status $((SECONDS - start))" > "build/ci/$name.status"
  ) &
  background_steps+=("$key $name")
}

collect() {
  local entry key name status seconds
  wait
  for entry in "${background_steps[@]}"; do
    read -r key name <<< "$entry"
    if ! read -r status seconds < "build/ci/$name.status"; then
      status=1
      seconds=0
    fi
    if [ "$status" -eq 0 ] && grep -q "^SIGNOFF [A-Z]* .*open: " "build/ci/$name.log"; then
      results+=("open  $name ($seconds s; the sign-off command reads it as open, listed in signoff/pending)")
    elif [ "$status" -eq 0 ]; then
      results+=("ok    $name ($seconds s)")
    elif [ "$key" != - ] && grep -q "^$key[[:space:]]" signoff/pending 2> /dev/null; then
      results+=("open  $name (listed in signoff/pending as $key)")
    else
      results+=("FAIL  $name ($seconds s), see build/ci/$name.log")
      failures=$((failures + 1))
      tail -n 25 "build/ci/$name.log"
    fi
  done
}

mkdir -p build/ci

# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------

step tools bash scripts/require_tools.sh

# --------------------------------------------------------------------------
# Sign-off of the sources
# --------------------------------------------------------------------------

# Function, coverage and the mutant runs of the tile and of the derivative,
# whose RTL the grade shares. The mutant runs take longest, so they run
# beside the rest and are collected at the end. The derivative's mutants are
# an open item.
step lock signoff lock
background - tile_mutants signoff run signoff/pst_tile.toml --only mutants -j 4 --out build/ci/signoff_tile_mutants
background pst_top_split:mutants pst_top_split_mutants signoff run signoff/pst_top_split.toml --only mutants -j 4 \
  --out build/ci/signoff_pst_top_split_mutants
step tile_function signoff run signoff/pst_tile.toml --only lock,design,bench,coverage -j 6 --out build/ci/signoff_tile_function
step pst_top_split_function signoff run signoff/pst_top_split.toml --only lock,design,bench,coverage -j 6 \
  --out build/ci/signoff_pst_top_split_function
step pst_top_function signoff run signoff/pst_top.toml --only lock,design,bench -j 8 --out build/ci/signoff_pst_top_function
step grade_design bash -c "signoff run signoff/pst_tile_1500.toml --only lock,design --out build/ci/signoff_tile_1500_design && \
  signoff run signoff/pst_top_split_1500.toml --only lock,design --out build/ci/signoff_pst_top_split_1500_design"

# --------------------------------------------------------------------------
# The grade at 1.5 GHz, routed
# --------------------------------------------------------------------------

grade_tile=pst_tile_1500
grade=pst_top_split_1500

step ${grade_tile}_flow make TILE_CONFIG=$grade_tile tile
step ${grade_tile}_floorplan make TILE_CONFIG=$grade_tile check-floorplan-tile
step ${grade_tile}_early signoff run signoff/$grade_tile.toml --early build/$grade_tile/placed.def \
  --out build/ci/signoff_${grade_tile}_early
step ${grade_tile}_route python3 scripts/check_route.py $grade_tile build/$grade_tile
step ${grade_tile}_targets make TILE_CONFIG=$grade_tile tile-check-targets
step_open ${grade_tile}_fanout ${grade_tile}_fanout make TILE_CONFIG=$grade_tile tile-check-fanout
step ${grade_tile}_equivalence make TILE_CONFIG=$grade_tile tile-equivalence
step ${grade_tile}_scan_shift make TILE_CONFIG=$grade_tile scan-shift-tile
step ${grade_tile}_loop_depth make TILE_CONFIG=$grade_tile check-loop-depth-tile

step ${grade}_place make TOP_CONFIG=$grade top-place
step_open ${grade}_route ${grade}_flow make TOP_CONFIG=$grade top-route top
step ${grade}_floorplan make TOP_CONFIG=$grade check-floorplan-top
step ${grade}_early signoff run signoff/$grade.toml --early build/$grade/place.def --out build/ci/signoff_${grade}_early
step_open ${grade}_route ${grade}_route python3 scripts/check_route.py $grade build/$grade
step ${grade}_scan_shift make TOP_CONFIG=$grade scan-shift-top
step ${grade}_loop_depth make TOP_CONFIG=$grade check-loop-depth-top
step ${grade}_reset_xstate make TOP_CONFIG=$grade check-xstate
step ${grade}_fanout make TOP_CONFIG=$grade top-check-fanout
step ${grade}_block_slvt make TOP_CONFIG=$grade check-slvt
step ${grade}_equivalence make TOP_CONFIG=$grade top-equivalence EQUIVALENCE_BUDGET=1800

# --------------------------------------------------------------------------
# The released configurations, through placement
# --------------------------------------------------------------------------

# The released tile is routed, since both released tops read its views.
# Release 1.0 (pst_top) and the derivative (pst_top_split) are placed and
# judged early; make signoff builds and judges all five configurations.
step tile_flow make tile
step tile_floorplan make check-floorplan-tile
step tile_early signoff run signoff/pst_tile.toml --early build/pst_tile/placed.def --out build/ci/signoff_tile_early

for placed in pst_top_split pst_top; do
  step ${placed}_place make TOP_CONFIG=$placed top-place
  step ${placed}_floorplan make TOP_CONFIG=$placed check-floorplan-top
  step ${placed}_early signoff run signoff/$placed.toml --early build/$placed/place.def --out build/ci/signoff_${placed}_early
done
step pst_top_equivalence make TOP_CONFIG=pst_top top-equivalence EQUIVALENCE_BUDGET=1800

step power_sources bash -c "for config in pst_top pst_top_split pst_top_split_1500; do \
  make TOP_CONFIG=\$config check-power-sources || exit 1; done"
step invariants make TOP_CONFIG=pst_top check-invariants
step pst_top_split_invariants make TOP_CONFIG=pst_top_split check-invariants

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

collect

printf '%s\n' "${results[@]}"
echo "$(( ${#results[@]} - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
