#!/usr/bin/env bash
# Elastic-buffer read to east pins, at delay 0 and the default rates; fails above 40 core cycles.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/latency}
mkdir -p "$build"
rtl=${RTL_DIR:-$root/rtl}
design=${DESIGN_JSON:-$root/design.json}
cell_models=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# PRODUCT
# Include folders under rtl/ follow RTL_DIR, and the bench's defines pick the top.
python3 - "$design" "$root" "$rtl" > "$build/product.f" <<'PY'
import json, os, sys
design, root, rtl = sys.argv[1:]
d = json.load(open(design))
for folder in d.get("inc", []):
    if folder == "rtl" or folder.startswith("rtl/"):
        print("+incdir+" + rtl + folder[3:])
    else:
        print("+incdir+" + os.path.join(root, folder))
for name in d.get("bench", {}).get("defines", []):
    print("+define+" + name)
PY

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ps/1ps \
  --top-module latency_tb -Mdir "$build/obj" -f "$build/product.f" \
  "$rtl"/brc_pkg.sv "$rtl"/brc_cos_table_pkg.sv "$rtl"/brc_xover_coef_pkg.sv \
  $(ls "$rtl"/*.sv | grep -v '_pkg.sv$') "$root"/model/fakeregfile_*.v "$cell_models" \
  "$root"/tests/latency/latency_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/obj/Vlatency_tb" "$@" | tee "$build/run.log"
grep -q "^LATENCY PASS" "$build/run.log"
