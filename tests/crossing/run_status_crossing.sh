#!/usr/bin/env bash
# Timed STATUS crossing bench of config_sync on Icarus Verilog; RTL_DIR=folder runs it on other RTL,
# and arguments such as +clk_period=2.0 or +bar=4.0 go to the simulation as plusargs
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${CROSSING_BUILD:-build/crossing}
mkdir -p "$build"

fail() {
  echo "CROSSING FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f design.json ] || fail "design.json not found"
bench=tb/crossing/status_crossing_tb.sv
[ -f "$bench" ] || fail "missing $bench"

# config_sync and its synchronizer as design.json names them, or from RTL_DIR
mapfile -t rtl_files < <(python3 -c '
import json, os
d = json.load(open("design.json"))
for f in d["files"]:
    if os.path.basename(f) in ("config_sync.sv", "synchronizer.sv"):
        print(f)
') || fail "design.json has no file list"
[ ${#rtl_files[@]} -eq 2 ] || fail "design.json does not name config_sync.sv and synchronizer.sv"
if [ -n "${RTL_DIR:-}" ]; then
  [ -d "$RTL_DIR" ] || fail "RTL_DIR $RTL_DIR is not a folder"
  for i in "${!rtl_files[@]}"; do
    rtl_files[$i]=$RTL_DIR/$(basename "${rtl_files[$i]}")
  done
fi
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "missing RTL file $file"
done
echo "RTL: ${rtl_files[*]}"
iverilog -V 2>&1 | head -1

# older config_sync revisions still carry the pending flag ports
defines=()
grep -Eqs '^\s*input\s+logic\s+config_apply\b' "${rtl_files[@]}" && defines+=(-DCONFIG_PENDING_PORTS)

log=$build/status_crossing.log
if ! iverilog -g2012 -o "$build/status_crossing.vvp" -s status_crossing_tb "${defines[@]}" \
    "$bench" "${rtl_files[@]}" > "$build/status_crossing.build.log" 2>&1; then
  cat "$build/status_crossing.build.log"
  fail "the bench does not build"
fi

timeout 300 vvp -n "$build/status_crossing.vvp" "$@" > "$log" 2>&1
rc=$?
grep -E "^(PASS|FAIL)|^clk |resets|STATUS writes|word changed" "$log"
[ $rc -eq 0 ] || fail "the simulation ended with exit $rc, see $log"
if ! grep -q "^PASS" "$log" || grep -q "^FAIL" "$log"; then
  fail "see $log"
fi
echo "CROSSING PASS"
