#!/usr/bin/env bash
# Window read latency and pass loop unit benches on Verilator, with any arguments passed to both runs as plusargs
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${UNIT_BUILD:-build/unit}
mkdir -p "$build"

fail() {
  echo "UNIT FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f design.json ] || fail "design.json not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_seq=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_seq" ] || fail "kit cell model $kit_seq not found"

# sources named by design.json, then the macro models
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
    print("+define+" + x)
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

# the top-level bench and the vectors of its workload run, which follow the top's CANDIDATES
[ -z "${CANDIDATES:-}" ] || fail "CANDIDATES=$CANDIDATES is set, but the workload vectors follow the top's default"
mapfile -t bench_files < <(python3 -c '
import json
d = json.load(open("design.json"))
for f in d["bench"]["files"]:
    print(f)
') || fail "design.json has no bench file list"
[ ${#bench_files[@]} -gt 0 ] || fail "design.json lists no bench files"
for file in "${bench_files[@]}"; do
  [ -f "$file" ] || fail "missing bench file $file"
done
grep -qs "module *brezice_gdr_tb\b" "${bench_files[@]}" || fail "no brezice_gdr_tb in ${bench_files[*]}"
for file in counts seed cur fetch result filter config gaps; do
  [ -f "tests/cases/workload/$file.hex" ] || fail "missing tests/cases/workload/$file.hex, run make cases"
done
[ -f tests/cases/strips.hex ] || fail "missing tests/cases/strips.hex, run make cases"

# The first +test wins, so the benches always measure on the workload run.
status=0
for bench in window_latency pass_loop; do
  top=${bench}_tb
  log=$build/$bench.log
  echo "== $bench"
  if ! timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ps/1ps --top-module "$top" \
      --Mdir "$build/$bench" -Itb/unit "${design_options[@]}" \
      "tb/unit/$top.sv" "${bench_files[@]}" "${design_files[@]}" "${model_files[@]}" "${cell_files[@]}" \
      -v "$kit_seq" > "$build/$bench.build.log" 2>&1; then
    echo "UNIT FAIL: $bench does not build, see $build/$bench.build.log"
    grep -m 20 "%Error" "$build/$bench.build.log"
    status=1
    continue
  fi

  timeout 600 "$build/$bench/V$top" +test=workload "$@" > "$log" 2>&1
  rc=$?
  grep -E "^(FIGURE|PASS|FAIL|MISS|NOTE|BENCH|test )" "$log"
  if [ $rc -ne 0 ] || ! grep -q "^PASS" "$log" || grep -q "^FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "UNIT FAIL: $bench (exit $rc), see $log"
    status=1
  fi
done

[ $status -eq 0 ] && echo "UNIT PASS" || echo "UNIT FAIL"
exit $status
