#!/usr/bin/env bash
# Usage: bench_run.sh PLUSARGS...   One run of the top-level testbench on the design that DESIGN_JSON names,
# with the simulator hook, in BUILD_DIR, with the defines of BENCH_DEFINES as well. It passes when the run's last
# verdict is BENCH PASS.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:?BUILD_DIR must name an output folder}
design=${DESIGN_JSON:-$root/design.json}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
rm -rf "$build" && mkdir -p "$build"

python3 - "$design" "$root" > "$build/files.f" <<'EOF'
import json, os, sys
design, root = sys.argv[1:]
d = json.load(open(design))
bench = d["bench"]
for folder in d.get("inc", []) + bench.get("inc", []):
    print("+incdir+" + os.path.join(root, folder))
for name in d.get("defines", []) + bench.get("defines", []) + os.environ.get("BENCH_DEFINES", "").split():
    print("+define+" + name)
for path in d["files"] + bench["files"]:
    print(os.path.join(root, path))
EOF
echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$build/files.f"
ls "$root"/model/fakeregfile_*.v >> "$build/files.f"

(cd "$root" && "$root/tools/simulate" "$build/files.f" loughrea_brc_tb 1 "$@" +period_ns=0.7273) > "$build/run.log" 2>&1 || true
grep -E "^ERROR|^NOTE TB_RELEASE" "$build/run.log" || true
if grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "^BENCH FAIL" "$build/run.log"; then
  echo "BENCH PASS: $*"
else
  echo "BENCH FAIL: $*, log in $build/run.log"
  exit 1
fi
