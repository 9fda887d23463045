#!/usr/bin/env bash
# Four-state reset simulation on Icarus Verilog, with any arguments passed to the run as plusargs
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/fourstate
mkdir -p "$build"

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f design.json ] || fail "design.json not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_seq" ] || fail "kit cell model $kit_seq not found"

mapfile -t design_files < <(python3 -c '
import json
d = json.load(open("design.json"))
for f in d["files"]:
    print(f)
') || fail "design.json has no file list"
mapfile -t design_options < <(python3 -c '
import json
d = json.load(open("design.json"))
for i in d.get("inc") or []:
    print("-I" + i)
defines = d.get("defines") or []
if isinstance(defines, dict):
    defines = [k if v is None else f"{k}={v}" for k, v in defines.items()]
for x in defines:
    print("-D" + x)
')
[ ${#design_files[@]} -gt 0 ] || fail "design.json lists no RTL"
for file in "${design_files[@]}"; do
  [ -f "$file" ] || fail "missing RTL file $file"
done

model_files=()
for file in models/*.v models/*.sv; do
  [ -f "$file" ] || continue
  printf '%s\n' "${design_files[@]}" | grep -qxF "$file" || model_files+=("$file")
done
grep -qs "module *fakeram_256x64\b" "${design_files[@]}" "${model_files[@]}" || fail "no fakeram_256x64 model"
grep -qs "module *fakeram_256x128\b" "${design_files[@]}" "${model_files[@]}" || fail "no fakeram_256x128 model"

cell_files=()
grep -qs "module *ICGx2_ASAP7_75t_L\b" "${design_files[@]}" "${model_files[@]}" || cell_files+=(tb/fourstate/icg_lvt_cell.v)

# The bench goes first, so its timescale also covers RTL files that have none.
iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb "${design_options[@]}" \
  tb/fourstate/fourstate_tb.sv "${design_files[@]}" "${model_files[@]}" "${cell_files[@]}" \
  -l "$kit_seq" > "$build/compile.log" 2>&1
rc=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log"
[ $rc -eq 0 ] || fail "iverilog could not compile the design (exit $rc), see $build/compile.log"

timeout 600 vvp -n "$build/fourstate.vvp" "$@" > "$build/run.log" 2>&1
rc=$?
grep -E "^(PASS|FAIL|MISS|NOTE)" "$build/run.log"
if [ $rc -ne 0 ] || ! grep -q "^PASS" "$build/run.log" || grep -q "^FAIL" "$build/run.log"; then
  fail "exit $rc, see $build/run.log"
fi
echo "FOURSTATE PASS"
