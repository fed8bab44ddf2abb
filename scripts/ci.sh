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

D128="TOP=loughrea_brc_d128"

# FUNCTION OF BOTH PRODUCTS
step function signoff run signoff/loughrea_brc.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
step function-d128 signoff run signoff/loughrea_brc_d128.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function-d128
step mutants make bench-mutants
step mutants-d128 make $D128 bench-mutants

# THE DERIVATIVE'S FLOW THROUGH GLOBAL PLACEMENT
step flow-d128 make $D128 ci-flow
step equivalence-d128 make $D128 equiv
step early-d128 signoff run signoff/loughrea_brc_d128.toml --early build/d128/pnr/3_place.def --out build/signoff/ci-early-d128
step floorplan-d128 python3 scripts/check_floorplan.py build/d128/pnr/3_place.def --chains build/d128/pnr/scan_chains.txt
step spares-d128 python3 scripts/check_spares.py build/d128/pnr/3_place.def --record build/d128/pnr/spares.txt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
