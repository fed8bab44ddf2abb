#!/usr/bin/env bash
# ADC marker to output marker at every start of the testbench's repeated-reset run, as a table.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/reset_latency}
mkdir -p "$build"
list=$build/files.f
design=${DESIGN_JSON:-$root/design.json}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell

# PRODUCT
# Include folders of the design and the bench, and the bench's defines, which pick the top.
python3 - "$design" "$root" > "$list" <<'PY'
import json, os, sys
design, root = sys.argv[1:]
d = json.load(open(design))
bench = d["bench"]
for folder in d.get("inc", []) + bench.get("inc", []):
    print("+incdir+" + os.path.join(root, folder))
for name in bench.get("defines", []):
    print("+define+" + name)
PY

python3 -c 'import json; d = json.load(open("'"$design"'")); print("\n".join(d["files"] + d["bench"]["files"]))' \
  | sed "s#^#$root/#" >> "$list"
echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$list"
ls "$root"/model/fakeregfile_*.v >> "$list"

cd "$root"
"$root/tools/simulate" "$list" loughrea_brc_tb 1 +test=resets > "$build/run.log" 2>&1 || { tail -20 "$build/run.log"; exit 1; }
grep -q "^BENCH PASS" "$build/run.log" || { tail -20 "$build/run.log"; exit 1; }

# One row a start; the run must show the first start and all eight restarts.
{
  printf '%-6s %-14s %-16s %-16s %s\n' start "release cycle" "fclk_a step ps" "fclk_b step ps" "marker latency (core cycles)"
  sed -n -E 's/^START 0: first release, marker latency ([0-9]+) core cycles$/0 - - - \1/p;
             s/^START ([0-9]+): release at cycle ([0-9]+), fclk_a moved (-?[0-9]+) ps, fclk_b (-?[0-9]+) ps, marker latency ([0-9]+) core cycles$/\1 \2 \3 \4 \5/p' \
    "$build/run.log" | while read -r start cycle step_a step_b latency; do
      printf '%-6s %-14s %-16s %-16s %s\n' "$start" "$cycle" "$step_a" "$step_b" "$latency"
    done
  grep -E '^NOTE marker latency over|^FIGURE marker_latency_spread_cycles' "$build/run.log"
} > "$build/reset_latency.txt"

starts=$(grep -c '^START ' "$build/run.log")
rows=$(($(wc -l < "$build/reset_latency.txt") - 3))
if [ "$starts" -ne 9 ] || [ "$rows" -ne 9 ]; then
  echo "reset latency: $starts starts printed, $rows rows read, 9 expected" >&2
  exit 1
fi
cat "$build/reset_latency.txt"
