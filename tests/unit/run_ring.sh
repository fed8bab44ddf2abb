#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/ring}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP=brc_ring_tb
RTL=${RTL_DIR:-$ROOT/rtl}
if [ $# -eq 0 ]; then set -- 1 2 3; fi

mkdir -p "$BUILD_DIR"
cat > "$BUILD_DIR/ring.f" <<LIST
$RTL/brc_pkg.sv
$RTL/brc_sync.sv
$RTL/brc_reset_sync.sv
$RTL/brc_clock_gate.sv
$RTL/brc_ram_128x64.sv
$ROOT/model/fakeregfile_128x64.v
$RTL/brc_ring.sv
$RTL/brc_cfg_cross.sv
$RTL/brc_snapshot.sv
$ROOT/tests/unit/brc_ring_tb.sv
-v $CELLS
LIST

# VERILATOR
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module $TOP -Mdir "$BUILD_DIR/verilator" \
  -f "$BUILD_DIR/ring.f" > "$BUILD_DIR/verilator_build.log" 2>&1 \
  || { tail -30 "$BUILD_DIR/verilator_build.log"; exit 1; }

status=0
for seed in "$@"; do
  log=$BUILD_DIR/verilator_seed$seed.log
  if "$BUILD_DIR/verilator/V$TOP" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 \
     && grep -q '^PASS' "$log"; then
    echo "verilator seed $seed: PASS"
  else
    echo "verilator seed $seed: FAIL (see $log)"
    status=1
  fi
done

# SECOND SIMULATOR
# UNIT_SIM_HOOK names a script that is run as HOOK FILELIST TOP SEED and prints PASS.
if [ -n "${UNIT_SIM_HOOK:-}" ]; then
  for seed in "$@"; do
    log=$BUILD_DIR/hook_seed$seed.log
    if "$UNIT_SIM_HOOK" "$BUILD_DIR/ring.f" $TOP "$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      echo "hook seed $seed: PASS"
    else
      echo "hook seed $seed: FAIL (see $log)"
      status=1
    fi
  done
fi

exit $status
