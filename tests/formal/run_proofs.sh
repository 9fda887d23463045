#!/usr/bin/env bash
# Equivalence proof of the stuck pending flag of config_sync (about 8 minutes)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
mkdir -p "$build"
command -v sby >/dev/null || { echo "FORMAL FAIL: sby not found"; exit 1; }

status=0
for proof in intake_valid pull_apply; do
  if (cd "$root/tests/formal" && sby -f -d "$build/$proof" "$proof.sby") > "$build/$proof.log" 2>&1 \
     && grep -q "DONE (PASS" "$build/$proof.log"; then
    echo "FORMAL PASS: $proof"
  else
    tail -5 "$build/$proof.log"
    echo "FORMAL FAIL: $proof"
    status=1
  fi
done
exit $status
