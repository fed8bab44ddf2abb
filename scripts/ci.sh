#!/usr/bin/env bash
# Runs the CI steps in three lanes side by side, keeps going after a failure, and prints one line per step and
# a total. Each product's function checks spend most of their time compiling its bench, on one core, so the
# two products and the block's flow run at once; the steps within a lane run in order.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# step LANE NAME COMMAND...: runs COMMAND, logs it, and appends its result line to the lane's result file
step() {
  local lane="$1" name="$2"
  shift 2
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >>"build/ci/$lane.result"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    } >>"build/ci/$lane.result"
  fi
}

D128="TOP=loughrea_brc_d128"

# FUNCTION OF BOTH PRODUCTS
lane_block() {
  step block function signoff run signoff/loughrea_brc.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
  step block load-tests make nco-load-tests
  step block phase-tests make phase-load-tests
}
lane_d128() {
  step d128 function-d128 signoff run signoff/loughrea_brc_d128.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function-d128
  step d128 load-tests-d128 make $D128 nco-load-tests
  step d128 phase-tests-d128 make $D128 phase-load-tests
}

# MUTANTS, AND THE BLOCK'S FLOW THROUGH GLOBAL PLACEMENT
lane_flow() {
  step flow mutants make bench-mutants
  step flow mutants-d128 make $D128 bench-mutants
  step flow flow make ci-flow
  step flow equivalence make equiv
  step flow early signoff run signoff/loughrea_brc.toml --early build/pnr/3_place.def --out build/signoff/ci-early
  step flow floorplan python3 scripts/check_floorplan.py build/pnr/3_place.def --chains build/pnr/scan_chains.txt
  step flow spares python3 scripts/check_spares.py build/pnr/3_place.def --record build/pnr/spares.txt
}

lane_block &
lane_d128 &
lane_flow &
wait

# A lane that ended without writing its result lines counts as failed.
passed=0
failed=0
for lane in block d128 flow; do
  if [ ! -s "build/ci/$lane.result" ]; then
    echo "FAIL lane $lane: no result"
    failed=$((failed + 1))
    continue
  fi
  cat "build/ci/$lane.result"
  passed=$((passed + $(grep -c '^PASS ' "build/ci/$lane.result")))
  failed=$((failed + $(grep -c '^FAIL ' "build/ci/$lane.result")))
done
expected=13
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL $((passed + failed)) step results, $expected expected"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
