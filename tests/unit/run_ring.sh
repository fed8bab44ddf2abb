#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/ring}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP=brc_ring_tb
RTL=${RTL_DIR:-$ROOT/rtl}
if [ $# -eq 0 ]; then set -- 1 2 3; fi

# PRODUCTS
# Delay field width and ID of the block and of its 128-deep derivative.
status=0
for product in "7 16'h5B2C" "8 16'h5B80"; do
  read -r bits id <<< "$product"
  build=$BUILD_DIR/delay$bits
  mkdir -p "$build"
  cat > "$build/ring.f" <<LIST
-GDELAY_BITS=$bits
-GID_VALUE=$id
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
    --x-assign unique --x-initial unique --top-module $TOP -Mdir "$build/verilator" \
    -f "$build/ring.f" > "$build/verilator_build.log" 2>&1 \
    || { tail -30 "$build/verilator_build.log"; exit 1; }

  for seed in "$@"; do
    log=$build/verilator_seed$seed.log
    if "$build/verilator/V$TOP" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 \
       && grep -q '^PASS' "$log"; then
      echo "verilator delay $bits bits seed $seed: PASS"
    else
      echo "verilator delay $bits bits seed $seed: FAIL (see $log)"
      status=1
    fi
  done

  # SECOND SIMULATOR
  # UNIT_SIM_HOOK names a script that is run as HOOK FILELIST TOP SEED and prints PASS.
  if [ -n "${UNIT_SIM_HOOK:-}" ]; then
    for seed in "$@"; do
      log=$build/hook_seed$seed.log
      if "$UNIT_SIM_HOOK" "$build/ring.f" $TOP "$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
        echo "hook delay $bits bits seed $seed: PASS"
      else
        echo "hook delay $bits bits seed $seed: FAIL (see $log)"
        status=1
      fi
    done
  fi
done

exit $status
