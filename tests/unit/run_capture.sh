#!/usr/bin/env bash
# Runs the capture testbench in Verilator and, where FOURSTATE_SIM names a command taking
# (file list, top, seed), in a four-state simulator as well.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/capture}
seeds=${SEEDS:-1 2 3 4}
top=brc_capture_tb
icg_model=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
cat > "$build/capture.f" <<LIST
$root/tests/unit/brc_capture_tb.sv
$rtl/brc_sync.sv
$rtl/brc_reset_sync.sv
$rtl/brc_clock_gate.sv
$rtl/brc_ram_32x46.sv
$root/model/fakeregfile_32x46.v
$rtl/brc_rx.sv
$rtl/brc_ebuf.sv
$rtl/brc_timebase.sv
$icg_model
LIST

status=0

# VERILATOR
# The kit's cell models carry specify blocks, which Verilator skips with a warning.
verilator --binary --timing -j 2 -Wno-SPECIFYIGN -Wno-ZERODLY \
  --timescale 1ps/1fs -f "$build/capture.f" --top-module $top -Mdir "$build/verilator" \
  > "$build/verilator_build.log" 2>&1 || { tail -20 "$build/verilator_build.log"; exit 1; }

for seed in $seeds; do
  log=$build/verilator_seed$seed.log
  if "$build/verilator/V$top" +seed=$seed +verilator+seed+$seed > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "verilator seed $seed: PASS"
  else
    echo "verilator seed $seed: FAIL (see $log)"
    status=1
  fi
done

# FOUR-STATE SIMULATOR
if [ -n "${FOURSTATE_SIM:-}" ]; then
  for seed in $seeds; do
    log=$build/fourstate_seed$seed.log
    if $FOURSTATE_SIM "$build/capture.f" $top $seed > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      echo "four-state seed $seed: PASS"
    else
      echo "four-state seed $seed: FAIL (see $log)"
      status=1
    fi
  done
fi

exit $status
