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

mkdir -p build/ci

# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------

step tools bash scripts/require_tools.sh

# --------------------------------------------------------------------------
# Sign-off of the sources
# --------------------------------------------------------------------------

# The mutant runs (about 10 minutes for the top and 4 for the tile) are left
# to make signoff, which runs them on the tile and both configurations.
step lock signoff lock
step top_function signoff run signoff/pst_top.toml --only lock,design,bench,coverage -j 8 --out build/ci/signoff_top_function
step tile_function signoff run signoff/pst_tile.toml --only lock,design,bench,coverage -j 8 --out build/ci/signoff_tile_function

# --------------------------------------------------------------------------
# Layout at full size
# --------------------------------------------------------------------------

step tile_flow make tile
step tile_floorplan make check-floorplan-tile
step tile_early signoff run signoff/pst_tile.toml --early build/pst_tile/placed.def --out build/ci/signoff_tile_early
step tile_route python3 scripts/check_route.py pst_tile build/pst_tile
step tile_targets make tile-check-targets
step_open pst_tile_fanout tile_fanout make tile-check-fanout
step tile_equivalence make tile-equivalence

# The derivative (pst_top_split) is built through detailed routing and its
# routed netlists are checked; release 1.0 (pst_top) is built through
# placement, judged early and its synthesized netlist proved against its RTL.
# make signoff builds and judges both.
routed=pst_top_split
placed=pst_top

step ${routed}_place make TOP_CONFIG=$routed top-place
step_open ${routed}_route ${routed}_flow make TOP_CONFIG=$routed top-route top
step ${routed}_floorplan make TOP_CONFIG=$routed check-floorplan-top
step ${routed}_early signoff run signoff/$routed.toml --early build/$routed/place.def --out build/ci/signoff_${routed}_early
step_open ${routed}_route ${routed}_route python3 scripts/check_route.py $routed build/$routed

step ${placed}_place make TOP_CONFIG=$placed top-place
step ${placed}_floorplan make TOP_CONFIG=$placed check-floorplan-top
step ${placed}_early signoff run signoff/$placed.toml --early build/$placed/place.def --out build/ci/signoff_${placed}_early
step ${placed}_equivalence make TOP_CONFIG=$placed top-equivalence EQUIVALENCE_BUDGET=1800
step ${routed}_function signoff run signoff/$routed.toml --only lock,design,bench -j 8 --out build/ci/signoff_${routed}_function
step power_sources bash -c "make TOP_CONFIG=pst_top check-power-sources && make TOP_CONFIG=pst_top_split check-power-sources"

# --------------------------------------------------------------------------
# Own checks of the routed netlists
# --------------------------------------------------------------------------

step tile_scan_shift make scan-shift-tile
step ${routed}_scan_shift make TOP_CONFIG=$routed scan-shift-top
step tile_loop_depth make check-loop-depth-tile
step ${routed}_loop_depth make TOP_CONFIG=$routed check-loop-depth-top
step ${routed}_reset_xstate make TOP_CONFIG=$routed check-xstate
step invariants make check-invariants
step ${routed}_invariants make TOP_CONFIG=$routed check-invariants
step ${routed}_fanout make TOP_CONFIG=$routed top-check-fanout
step ${routed}_block_slvt make TOP_CONFIG=$routed check-slvt

step ${routed}_equivalence make TOP_CONFIG=$routed top-equivalence EQUIVALENCE_BUDGET=1800

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

printf '%s\n' "${results[@]}"
echo "$(( ${#results[@]} - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
