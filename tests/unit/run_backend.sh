#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_backend}
simulate=${SIMULATE:-$root/tools/simulate}      # simulate FILE_LIST TOP SEED
seeds=${*:-1 2 3}
mkdir -p "$build"

rtl=${RTL_DIR:-$root/rtl}
icg_model=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
failed=0

# A run is named by its bench, and by a suffix where one bench runs with several parameter sets.
run() {
  name=$1
  bench=${name%%.*}
  shift
  list=$build/$name.f
  printf '%s\n' "$@" "$here/$bench.sv" > "$list"
  for seed in $seeds; do
    log=$build/$name.$seed.log
    if "$simulate" "$list" "$bench" "$seed" > "$log" 2>&1 \
       && grep -q "PASSED" "$log"; then
      echo "PASS $name seed $seed"
    else
      echo "FAIL $name seed $seed (see $log)"
      failed=1
    fi
  done
}

run brc_delay_tb.64 -GDEPTH=64 "$icg_model" "$root/model/fakeregfile_64x64.v" "$rtl/brc_clock_gate.sv" \
  "$rtl/brc_ram_64x64.sv" "$rtl/brc_delay.sv"
run brc_delay_tb.128 -GDEPTH=128 "$icg_model" "$root/model/fakeregfile_128x64.v" "$rtl/brc_clock_gate.sv" \
  "$rtl/brc_delay_ram_128x64.sv" "$rtl/brc_delay.sv"
run brc_mix_tb "$icg_model" "$rtl/brc_pkg.sv" "$rtl/brc_cos_table_pkg.sv" "$rtl/brc_clock_gate.sv" "$rtl/brc_mix.sv"
run brc_xover_tb "$rtl/brc_xover_coef_pkg.sv" "$rtl/brc_xover.sv"
run brc_merge_tb "$rtl/brc_merge.sv"

exit $failed
