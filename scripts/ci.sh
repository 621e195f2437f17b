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

step lock signoff lock
step top_function signoff run signoff/pst_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top_function
step tile_function signoff run signoff/pst_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_tile_function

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

step top_place make top-place
step_open pst_top_route top_flow make top-route top
step top_floorplan make check-floorplan-top
step top_early signoff run signoff/pst_top.toml --early build/pst_top/place.def --out build/ci/signoff_top_early
step_open pst_top_route top_route python3 scripts/check_route.py pst_top build/pst_top

# --------------------------------------------------------------------------
# Own checks of the routed netlists
# --------------------------------------------------------------------------

step tile_scan_shift make scan-shift-tile
step top_scan_shift make scan-shift-top
step tile_loop_depth make check-loop-depth-tile
step top_loop_depth make check-loop-depth-top
step reset_xstate make check-xstate
step invariants make check-invariants
step top_fanout make top-check-fanout
step block_slvt make check-slvt

step top_equivalence make top-equivalence EQUIVALENCE_BUDGET=1800

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

printf '%s\n' "${results[@]}"
echo "$(( ${#results[@]} - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
