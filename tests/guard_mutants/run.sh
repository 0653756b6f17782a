#!/bin/bash
# Hand-made mutants of the starvation guard

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BUILD_DIR:-build}/bench/guard_mutants
source_dir=build/menhaden_isq_eco/src
target=rtl/isq_issue_core.v
runs=("+test=directed" "+test=core_reset" "+test=apb_reset")

# Each mutant is name::text=>replacement, applied once to the issue core
mutants=(
  "no_guard::  assign head_eligible = head_ready & ~held_off;=>  assign head_eligible = head_ready;"
  "mask_wrong_thread::(head_thread & {NUM_FIFOS{favour[0]}}) | (~head_thread & {NUM_FIFOS{favour[1]}})=>(head_thread & {NUM_FIFOS{favour[1]}}) | (~head_thread & {NUM_FIFOS{favour[0]}})"
  "favour_ignores_issue::  assign favour = favour_due & ~issued_q;=>  assign favour = favour_due;"
  "wait_ignores_issue::  wire [1:0] waited = held_q & ~issued_q;=>  wire [1:0] waited = held_q;"
  "seven_waits::(count_now0 == 3'd7)=>(count_now0 == 3'd6)"
  "nine_waits::(count_now1 == 3'd7) & ~flush_next1=>(count_now1 == 3'd0) & waited[1] & ~flush_next1"
  "count_holds::  wire [2:0] count_now0 = waited[0] ? wait_count0 + 3'd1 : 3'd0;=>  wire [2:0] count_now0 = waited[0] ? wait_count0 + 3'd1 : wait_count0;"
  "issue_wrong_thread::  wire issues0 = |issued0;=>  wire issues0 = |issued1;"
  "held_ignores_flush::      held_q[0] <= holds0 & ~(flush_apply & ~flush_thread);=>      held_q[0] <= holds0;"
  "flush_clears_both::      held_q[1] <= holds1 & ~(flush_apply & flush_thread);=>      held_q[1] <= holds1 & ~flush_apply;"
  "due_ignores_presented_flush::(count_now0 == 3'd7) & ~flush_next0;=>(count_now0 == 3'd7);"
  "due_ignores_held::      favour_due[1] <= holds1 & ~(flush_apply & flush_thread) & (count_now1 == 3'd7)=>      favour_due[1] <= (count_now1 == 3'd7)"
  "held_from_eligible::  wire holds0 = |(head_ready & ~head_thread);=>  wire holds0 = |(head_eligible & ~head_thread);"
  "no_reset_favour_due::      favour_due <= 2'b00;\n=>"
  "no_reset_counts::      wait_count0 <= 3'd0;\n      wait_count1 <= 3'd0;\n=>"
  "no_reset_held_issued::      held_q <= 2'b00;\n      issued_q <= 2'b00;\n=>"
)

# The self-test replaces a line with itself, which must survive. Other
# arguments name the mutants to run.
if [ "${1:-}" = "--self-test" ]; then
  mutants=("unchanged::  assign favour = favour_due & ~issued_q;=>  assign favour = favour_due & ~issued_q;")
  out=$out/self_test
elif [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    found=0
    for entry in "${mutants[@]}"; do
      if [ "${entry%%::*}" = "$name" ]; then
        chosen+=("$entry")
        found=1
      fi
    done
    if [ $found -eq 0 ]; then
      echo "guard_mutants: no mutant named $name"
      echo "GUARD MUTANTS FAIL"
      exit 1
    fi
  done
  mutants=("${chosen[@]}")
  out=$out/chosen
fi

if [ ! -f "$source_dir/$target" ]; then
  echo "guard_mutants: missing $source_dir/$target, run make eco-src first"
  echo "GUARD MUTANTS FAIL"
  exit 1
fi
files=$(python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))') || {
  echo "guard_mutants: cannot read eco/design.json"
  echo "GUARD MUTANTS FAIL"
  exit 1
}
models=$(ls models/*.v)
rm -rf "$out"
mkdir -p "$out"

# Build and run one variant on the unit testbench and the bench; print
# PASS when both pass, else what failed
run_variant() {
  local name=$1 dir=$2
  local variant_files=${files//$source_dir\/rtl/$dir\/rtl}
  local unit=PASS
  if ! GUARD_UNIT_OUT="$dir/unit" GUARD_UNIT_CYCLES=100000 tests/guard_unit/run.sh "$dir/$target" \
       > "$dir/unit.log" 2>&1; then
    unit=FAIL
    [ -f "$dir/unit/guard_unit.vvp" ] || unit=ERROR
  fi
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module menhaden_isq_tb \
       -Mdir "$dir/obj" "$dir/tb/isq_model.sv" "$dir/tb/menhaden_isq_tb.sv" $variant_files $models -o bench \
       > "$dir/build.log" 2>&1; then
    echo "BUILD_FAILED"
    return
  fi
  local bench=PASS plusargs log last
  for plusargs in "${runs[@]}"; do
    log="$dir/run_${plusargs#+test=}.log"
    timeout 300 "$dir/obj/bench" $plusargs +period_ns=1.176 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | grep -v '^$' | grep -v '^SIGNOFF' | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      bench="FAIL(${plusargs#+test=})"
      break
    fi
  done
  if [ "$unit" = ERROR ]; then
    echo "BUILD_FAILED"
  elif [ "$unit" = PASS ] && [ "$bench" = PASS ]; then
    echo "PASS"
  else
    echo "bench $bench, unit $unit"
  fi
}

# The unmutated revision must pass
echo "guard_mutants: building the unmutated ECO revision"
mkdir -p "$out/original"
cp -r "$source_dir/rtl" "$source_dir/tb" "$out/original/"
verdict=$(run_variant original "$out/original")
echo "guard_mutants: original: $verdict"
if [ "$verdict" != "PASS" ]; then
  echo "GUARD MUTANTS FAIL"
  exit 1
fi

# Apply each mutant to a copy, which must change exactly one place
caught=0
survived=()
for entry in "${mutants[@]}"; do
  name=${entry%%::*}
  rest=${entry#*::}
  dir="$out/$name"
  mkdir -p "$dir"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$dir/"
  if ! python3 - "$dir/$target" "$rest" <<'EOF'
import sys
path, spec = sys.argv[1], sys.argv[2]
old, new = spec.split("=>", 1)
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
text = open(path).read()
if text.count(old) != 1:
    sys.exit("text found %d times: %r" % (text.count(old), old))
open(path, "w").write(text.replace(old, new))
EOF
  then
    echo "guard_mutants: $name: could not apply"
    echo "GUARD MUTANTS FAIL"
    exit 1
  fi
  verdict=$(run_variant "$name" "$dir")
  if [ "$verdict" = "BUILD_FAILED" ]; then
    echo "guard_mutants: $name: build failed, see $dir/build.log"
    echo "GUARD MUTANTS FAIL"
    exit 1
  elif [ "$verdict" = "PASS" ]; then
    echo "guard_mutants: $name: SURVIVED"
    survived+=("$name")
  else
    echo "guard_mutants: $name: caught, $verdict"
    caught=$((caught + 1))
  fi
done

echo "guard_mutants: $caught of ${#mutants[@]} caught, survivors: ${survived[*]:-none}"
if [ ${#survived[@]} -eq 0 ]; then
  echo "GUARD MUTANTS PASS"
else
  echo "GUARD MUTANTS FAIL"
  exit 1
fi
