#!/bin/bash
# Write-stage hold check of MENHADEN-ISQ

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BUILD_DIR:-build}/bench/write_stage
runs=("+test=limits" "+test=workload" "+test=random +seed=1")
check_message="write-stage data registers loaded without a live micro-op"

# With --mutant the data registers load in every cycle, and every run must
# then fail on the check
mutant=0
if [ "${1:-}" = "--mutant" ]; then
  mutant=1
  out=${out}_mutant
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "write_stage: cannot read design.json"
  exit 1
}
models=$(ls models/*.v)
rm -rf "$out"
mkdir -p "$out"

# Copy the RTL and take away the live-group enable
if [ $mutant -eq 1 ]; then
  mkdir -p "$out/rtl"
  cp rtl/*.v "$out/rtl/"
  if [ "$(grep -c '^    if (|group_live) begin$' "$out/rtl/isq_steer.v")" != 1 ]; then
    echo "write_stage: the enable is not found exactly once in rtl/isq_steer.v"
    exit 1
  fi
  sed -i "s/^    if (|group_live) begin\$/    if (1'b1) begin/" "$out/rtl/isq_steer.v"
  files=${files//rtl\//$out/rtl/}
  echo "write_stage: data registers of rtl/isq_steer.v load in every cycle"
fi

# Build the bench with the check bound into the steering unit
echo "write_stage: building the bench in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module menhaden_isq_tb \
  -Mdir "$out/obj" -o bench tb/isq_model.sv tb/menhaden_isq_tb.sv tests/write_stage/write_stage_check.sv \
  $files $models > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "write_stage: build failed"
  exit 1
}

# The design must pass with a nonzero count, the mutant must fail on the check
judge() {
  if [ $mutant -eq 1 ]; then
    grep -q "BENCH FAIL.*$check_message" "$1"
  else
    grep -q '^BENCH PASS$' "$1" && ! grep -q 'BENCH FAIL' "$1" && grep -Eq 'held across [1-9][0-9]* edges' "$1"
  fi
}

failed=0
for plusargs in "${runs[@]}"; do
  log="$out/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log"
  echo "write_stage: $plusargs"
  timeout 300 "$out/obj/bench" $plusargs +period_ns=1.176 > "$log" 2>&1
  grep -E 'write-stage data registers|BENCH' "$log" | cut -c 1-200 | sed 's/^/  /'
  if ! judge "$log"; then
    echo "  FAIL: see $log"
    failed=$((failed + 1))
  fi
done

echo "$((${#runs[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
