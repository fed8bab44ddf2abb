#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and prints one line per step and a total.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# FUNCTION
step signoff-function signoff run signoff/loughrea_brc.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step equivalence make equiv
step early signoff run signoff/loughrea_brc.toml --early build/pnr/3_place.def --out build/signoff/ci-early
step floorplan python3 scripts/check_floorplan.py build/pnr/3_place.def --chains build/pnr/scan_chains.txt
step spares python3 scripts/check_spares.py build/pnr/3_place.def --record build/pnr/spares.txt

# RELEASE 3.2: THE METAL-ONLY CHANGE'S FUNCTION
step change-sources make eco-sources
step change-function signoff run signoff/loughrea_brc_write_hold.toml --only lock,design,bench --out build/signoff/ci-change-function
step change-mutants make eco-bench-mutants

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
