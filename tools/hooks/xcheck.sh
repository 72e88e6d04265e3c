#!/bin/sh
set -eu
out=$1
mkdir -p "$out"

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}" \
  > "$out/xcheck.f"
ls tests/models/*.sv >> "$out/xcheck.f"
echo tests/xcheck_tb.sv >> "$out/xcheck.f"

if ! poppy sim -f "$out/xcheck.f" --top xcheck_tb --threads 2 > "$out/xcheck.log" 2>&1; then
  grep -E "XCHECK|FATAL|error" "$out/xcheck.log" | head -20
  echo "xcheck: FAIL: the simulation failed, see $out/xcheck.log"
  exit 1
fi
grep -E "^(XCHECK|FIGURE)" "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log" || { echo "xcheck: FAIL: no pass line in $out/xcheck.log"; exit 1; }
