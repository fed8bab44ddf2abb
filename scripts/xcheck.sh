#!/usr/bin/env bash
# Four-state run of the RTL, or of a netlist given as the first argument, with no control output unknown.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/xcheck}
netlist=${1:-}
design=${DESIGN_JSON:-$root/design.json}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
list=$build/files.f

# PRODUCT
# The bench's defines pick the top, for the RTL and for a netlist alike.
python3 - "$design" "$root" > "$list" <<'PY'
import json, os, sys
design, root = sys.argv[1:]
d = json.load(open(design))
for folder in d.get("inc", []):
    print("+incdir+" + os.path.join(root, folder))
for name in d.get("bench", {}).get("defines", []):
    print("+define+" + name)
PY

if [ -z "$netlist" ]; then
  python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))' | sed "s#^#$root/#" >> "$list"
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$list"
else
  # The kit models exist for RVT only; the LVT and SLVT cells have the same function under their own names.
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
    echo "$model" >> "$list"
    for flavour in L SL; do
      copy=$build/$(basename "$model" .v)_$flavour.v
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
      echo "$copy" >> "$list"
    done
  done
  echo "$netlist" >> "$list"
fi
ls "$root"/model/fakeregfile_*.v >> "$list"
echo "$root/tests/xcheck/xcheck_tb.sv" >> "$list"

"$root/tools/simulate" "$list" xcheck_tb 1 | tee "$build/run.log"
grep -q "^XCHECK PASS" "$build/run.log"
