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

# Function, coverage and the mutant runs of the tile and of the ECO, whose
# draw is made on the patched RTL. The mutant runs take longest, so they run
# beside the rest and are collected at the end. The ECO's mutants are an
# open item. The released tops' testbench is the lock's, which the lock step
# holds byte for byte; their benches run here, because their RTL is the
# project's.
step lock signoff lock
step eco_rtl make TOP_CONFIG=pst_top_split_eco eco-rtl
background - tile_mutants signoff run signoff/pst_tile.toml --only mutants -j 4 --out build/ci/signoff_tile_mutants
background pst_top_split_eco:mutants pst_top_split_eco_mutants signoff run signoff/pst_top_split_eco.toml --only mutants -j 4 \
  --out build/ci/signoff_pst_top_split_eco_mutants
step tile_function signoff run signoff/pst_tile.toml --only lock,design,bench,coverage -j 6 --out build/ci/signoff_tile_function
step pst_top_split_eco_function signoff run signoff/pst_top_split_eco.toml --only lock,design,bench,coverage -j 6 \
  --out build/ci/signoff_pst_top_split_eco_function
step pst_top_split_function signoff run signoff/pst_top_split.toml --only lock,design,bench -j 4 \
  --out build/ci/signoff_pst_top_split_function
step pst_top_function signoff run signoff/pst_top.toml --only lock,design,bench -j 4 --out build/ci/signoff_pst_top_function
step grade_design bash -c "signoff run signoff/pst_tile_1500.toml --only lock,design --out build/ci/signoff_tile_1500_design && \
  signoff run signoff/pst_top_split_1500.toml --only lock,design --out build/ci/signoff_pst_top_split_1500_design"

# --------------------------------------------------------------------------
# The released tile and the derivative, routed, and the ECO on them
# --------------------------------------------------------------------------

# The ECO starts from the derivative's routed database with the released
# tile, so both are routed here. Release 1.0's placement and early sign-off
# (196 s on the same clone) and the grade's levels, which add a tile and a
# top of the same size, are left to make signoff; release 1.0 keeps its
# equivalence here.
tile=pst_tile
derivative=pst_top_split
eco=pst_top_split_eco

step ${tile}_flow make TILE_CONFIG=$tile tile
step ${tile}_floorplan make TILE_CONFIG=$tile check-floorplan-tile
step ${tile}_early signoff run signoff/$tile.toml --early build/$tile/placed.def --out build/ci/signoff_${tile}_early
step ${tile}_route python3 scripts/check_route.py $tile build/$tile
step ${tile}_targets make TILE_CONFIG=$tile tile-check-targets
step_open ${tile}_fanout ${tile}_fanout make TILE_CONFIG=$tile tile-check-fanout
step ${tile}_equivalence make TILE_CONFIG=$tile tile-equivalence
step ${tile}_scan_shift make TILE_CONFIG=$tile scan-shift-tile
step ${tile}_loop_depth make TILE_CONFIG=$tile check-loop-depth-tile

step ${derivative}_place make TOP_CONFIG=$derivative top-place
step ${derivative}_floorplan make TOP_CONFIG=$derivative check-floorplan-top
step ${derivative}_early signoff run signoff/$derivative.toml --early build/$derivative/place.def \
  --out build/ci/signoff_${derivative}_early
step ${derivative}_flow make TOP_CONFIG=$derivative top
step ${derivative}_route python3 scripts/check_route.py $derivative build/$derivative

step ${eco}_flow make TOP_CONFIG=$eco top
step ${eco}_frozen signoff run signoff/$eco.toml --only frozen --out build/ci/signoff_${eco}_frozen
step ${eco}_route python3 scripts/check_route.py $eco build/$eco
step ${eco}_floorplan make TOP_CONFIG=$eco check-floorplan-top
step ${eco}_scan_shift make TOP_CONFIG=$eco scan-shift-top
step ${eco}_loop_depth make TOP_CONFIG=$eco check-loop-depth-top
step ${eco}_reset_xstate make TOP_CONFIG=$eco check-xstate
step ${eco}_fanout make TOP_CONFIG=$eco top-check-fanout
step ${eco}_block_slvt make TOP_CONFIG=$eco check-slvt
step ${eco}_equivalence make TOP_CONFIG=$eco top-equivalence EQUIVALENCE_BUDGET=1800

# --------------------------------------------------------------------------
# Release 1.0, its synthesized netlist against its RTL
# --------------------------------------------------------------------------

step pst_top_equivalence make TOP_CONFIG=pst_top top-equivalence EQUIVALENCE_BUDGET=1800

step power_sources bash -c "for config in pst_top pst_top_split pst_top_split_1500 pst_top_split_eco; do \
  make TOP_CONFIG=\$config check-power-sources || exit 1; done"
step invariants make TOP_CONFIG=pst_top check-invariants
step ${eco}_invariants make TOP_CONFIG=$eco check-invariants

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

collect

printf '%s\n' "${results[@]}"
echo "$(( ${#results[@]} - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
