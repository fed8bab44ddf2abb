#!/usr/bin/env bash
# Each mutant patch must make the named testbench run fail, and the RTL as it stands must pass that run.
# Usage: bench_mutants.sh SOURCE_DIR PLUSARGS PATCH...   (SOURCE_DIR holds rtl/ and tb/)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:?BUILD_DIR must name an output folder}
design=${DESIGN_JSON:-$root/design.json}
jobs=${JOBS:-4}
source_dir=$(cd "$1" && pwd)
plusargs=$2
shift 2
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
rm -rf "$build" && mkdir -p "$build"

# One copy of the sources for each run, the unchanged RTL first
run_one() {
  local name=$1 patch=$2
  local work=$build/$name
  mkdir -p "$work"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$work/"
  if [ -n "$patch" ] && ! patch -p1 -s -d "$work" < "$patch" > "$work/patch.log" 2>&1; then
    echo "$name: ERROR the patch does not apply"
    return
  fi
  # The design's paths are relative to the project. Those under rtl/ and tb/ are taken from the copy.
  local list=$work/files.f
  python3 - "$design" "$work" "$root" > "$list" <<'EOF'
import json, os, sys
design, work, root = sys.argv[1:]
d = json.load(open(design))
bench = d["bench"]

def place(path):
    return os.path.join(work if path.split("/")[0] in ("rtl", "tb") else root, path)

for folder in d.get("inc", []) + bench.get("inc", []):
    print("+incdir+" + place(folder))
for name in d.get("defines", []) + bench.get("defines", []) + os.environ.get("BENCH_DEFINES", "").split():
    print("+define+" + name)
for path in d["files"] + bench["files"]:
    print(place(path))
EOF
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$list"
  ls "$root"/model/fakeregfile_*.v >> "$list"
  (cd "$root" && "$root/tools/simulate" "$list" loughrea_brc_tb 1 $plusargs +period_ns=0.7273) > "$work/run.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$work/run.log" && ! grep -q "^BENCH FAIL" "$work/run.log"; then
    echo "$name: passes"
  else
    echo "$name: fails"
  fi
}
export -f run_one
export build source_dir design cells root plusargs

{ echo "unchanged|"; for patch in "$@"; do echo "$(basename "$patch" .patch)|$(readlink -f "$patch")"; done; } \
  | xargs -P "$jobs" -I{} bash -c 'line="{}"; run_one "${line%%|*}" "${line#*|}"' | sort > "$build/results.txt"
cat "$build/results.txt"

status=0
grep -qx "unchanged: passes" "$build/results.txt" || { echo "MUTANTS FAIL: the RTL as it stands does not pass $plusargs"; status=1; }
survivors=$(grep -v "^unchanged:" "$build/results.txt" | grep -c ": passes$" || true)
errors=$(grep -c ": ERROR" "$build/results.txt" || true)
killed=$(grep -v "^unchanged:" "$build/results.txt" | grep -c ": fails$" || true)
if [ "$killed" -ne "$#" ]; then
  echo "MUTANTS FAIL: $killed of $# mutants caught, $survivors survive, $errors do not apply"
  status=1
fi
[ "$status" -eq 0 ] && echo "MUTANTS PASS: $killed of $# mutants caught by $plusargs"
exit $status
