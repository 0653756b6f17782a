#!/bin/bash
# Starvation guard unit testbench runs

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
core=${1:-build/menhaden_isq_eco/src/rtl/isq_issue_core.v}
out=${GUARD_UNIT_OUT:-${BUILD_DIR:-build}/bench/guard_unit}
mkdir -p "$out"

if [ ! -f "$core" ]; then
  echo "guard_unit: missing $core, run make eco-src first"
  echo "GUARD UNIT FAIL"
  exit 1
fi

# Build against the patched issue core
echo "guard_unit: building against $core"
if ! iverilog -g2012 -o "$out/guard_unit.vvp" tests/guard_unit/guard_unit_tb.sv "$core" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "GUARD UNIT FAIL"
  exit 1
fi

# Run three seeds; each must end GUARD UNIT PASS
failed=0
for seed in 1 2 3; do
  log="$out/seed_$seed.log"
  echo "guard_unit: seed $seed"
  timeout 600 vvp -n "$out/guard_unit.vvp" +seed=$seed +cycles=${GUARD_UNIT_CYCLES:-200000} > "$log" 2>&1
  grep -E '^(directed: done|summary|MISMATCH|ERROR|GUARD UNIT)' "$log" | head -n 8 | sed 's/^/  /'
  if ! grep -q '^GUARD UNIT PASS$' "$log"; then
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "GUARD UNIT PASS"
else
  echo "GUARD UNIT FAIL: $failed of 3 seeds"
  exit 1
fi
