#!/bin/bash
# Scan shift simulation of a stitched netlist

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/menhaden_isq/place.v}
chains=${2:-$(dirname "$netlist")/reports/scan_chains.txt}
out=${SCAN_SHIFT_DIR:-$(dirname "$netlist")/scan_shift}
lib_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
start=$SECONDS

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Check the inputs and tools
for file in "$netlist" "$chains" models/ICGx2_ASAP7_75t_L.v models/ICG_wider_ASAP7_75t_L.v models/fakeregfile_32x46.v tests/scan_shift/scan_shift_tb.v; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -d "$lib_dir" ] || fail "no ASAP7 Liberty under $lib_dir"
mkdir -p "$out"
echo "scan_shift: netlist $netlist, chains from $chains"

# Read the chain lengths that the stitcher reported
lengths=$(awk '$1 == "chain" && $3 == "flops" { if ($2 != count) exit 1; printf "%s%s", (count ? "," : ""), $4; count++ } END { if (count != 8) exit 1 }' "$chains") \
  || fail "$chains does not list chains 0 to 7 in order"
echo "scan_shift: chain lengths $lengths"

# Every scan flop of the netlist must be in a chain
scan_flops=$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist")
chained=$(( ${lengths//,/+} ))
[ "$scan_flops" -eq "$chained" ] || fail "$scan_flops scan flops in the netlist, $chained in the chains"
echo "scan_shift: $scan_flops scan flops in the netlist, all of them in the listed chains"

# Build cell models from the kit's Liberty for the flavours in use
cells=$(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$netlist" | sort -u | tr -d ' ')
libs=()
for flavour in $(sed -E 's/.*_ASAP7_75t_//' <<< "$cells" | sort -u); do
  case $flavour in
    L) vt=LVT ;;
    SL) vt=SLVT ;;
    R) vt=RVT ;;
    *) fail "unknown cell flavour $flavour" ;;
  esac
  for family in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
    [ -n "$lib" ] || fail "no $family $vt Liberty in $lib_dir"
    libs+=("$lib")
  done
done
echo "scan_shift: building cell models from ${#libs[@]} Liberty files"
# The clock gates have no function in Liberty, so they are skipped here and
# come from the project's own model
script=""
for lib in "${libs[@]}"; do script+="read_liberty -ignore_miss_func $lib; "; done
yosys -q -l "$out/models.log" -p "${script}write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "Yosys could not build the cell models, see $out/models.log"

# Give cells without signal pins (taps) an empty model, and stop on any other missing cell
: > "$out/stubs.v"
for cell in $cells; do
  grep -qE "^module $cell *\(" "$out/cells.v" models/*.v && continue
  instances=$(grep -cE "^ *$cell " "$netlist")
  empty=$(grep -cE "^ *$cell [^ ]+ \(\);" "$netlist")
  [ "$instances" -eq "$empty" ] || fail "no model for $cell"
  echo "module $cell(); endmodule" >> "$out/stubs.v"
done

# Bind the scan ports as buses, or bit by bit where synthesis split them
port_style=()
if grep -qF '\scan_in[0]' "$netlist"; then
  port_style=(-DSPLIT_PORTS)
  echo "scan_shift: the netlist has split ports"
fi

# Compile the netlist with Icarus, which builds it far quicker than Verilator
echo "scan_shift: compiling with Icarus"
build_start=$SECONDS
iverilog -g2005 "${port_style[@]}" -s scan_shift_tb -o "$out/scan_shift.vvp" tests/scan_shift/scan_shift_tb.v "$netlist" \
  "$out/cells.v" "$out/stubs.v" models/ICGx2_ASAP7_75t_L.v models/ICG_wider_ASAP7_75t_L.v models/fakeregfile_32x46.v > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "the build failed, see $out/build.log"; }
echo "scan_shift: compiled in $((SECONDS - build_start)) s"

# Shift and compare
simulation_start=$SECONDS
vvp -n "$out/scan_shift.vvp" +chain_lengths="$lengths" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
echo "scan_shift: simulated in $((SECONDS - simulation_start)) s, $((SECONDS - start)) s in all"
if [ "$status" -ne 0 ] || [ "$(grep -c '^chain [0-7]: PASS' "$out/simulation.log")" -ne 8 ] \
   || ! grep -q '^SCAN SHIFT PASS$' "$out/simulation.log"; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
