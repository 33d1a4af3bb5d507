#!/bin/bash
# Scan shift simulation

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath -m "${1:-$repo/build/pnr/3_repair.odb}")
report=$(realpath -m "${2:-$(dirname "$database")/scan_chains.txt}")
build=${BUILD_DIR:-$repo/build/scan}
threads=${THREADS:-3}
start=$SECONDS

fail() {
  echo "scan: FAIL, $*"
  exit 1
}

# Check the tools and inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_libs=$FLOW_HOME/platforms/asap7/lib/NLDM
for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
liberty=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    file=$(ls "$kit_libs"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$file" ] || fail "no TT Liberty for $family $vt in $kit_libs"
    liberty+=("$file")
  done
done
testbench=$repo/tests/scan/scan_shift_tb.sv
models=("$repo/tb/models/fakeram_256x64.v" "$repo/tb/models/fakeram7_64x256.v" "$repo/tests/scan/clock_gate_model.v")
for file in "$database" "$report" "$testbench" "${models[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$build"
echo "scan: database $database"
echo "scan: chain report $report"

# Read the chain report
# Every line but the header must give one chain, and chains 0 to 7 must each
# appear once.
plusargs=()
declare -A seen
while IFS= read -r line; do
  case "$line" in
    chain*clock*length*parity*) continue ;;
    "") continue ;;
  esac
  if [[ "$line" =~ ^([0-9]+)\ +(buf_clk|core_clk)\ +([0-9]+)\ +(invert|keep)(\ |$) ]]; then
    chain=${BASH_REMATCH[1]}
    [ -z "${seen[$chain]:-}" ] || fail "chain $chain appears twice in the report"
    seen[$chain]=1
    invert=0
    [ "${BASH_REMATCH[4]}" = invert ] && invert=1
    plusargs+=("+length$chain=${BASH_REMATCH[3]}" "+invert$chain=$invert")
    echo "scan: report chain $chain on ${BASH_REMATCH[2]}, ${BASH_REMATCH[3]} flops, ${BASH_REMATCH[4]}"
  else
    fail "unparsed report line: $line"
  fi
done <"$report"
for chain in 0 1 2 3 4 5 6 7; do
  [ -n "${seen[$chain]:-}" ] || fail "chain $chain missing from the report"
done
[ "${#seen[@]}" -eq 8 ] || fail "report lists ${#seen[@]} chains, not 8"

# Write the netlist without physical-only cells
netlist=$build/scone_sdm_scan.v
rm -f "$netlist"
SCAN_DATABASE=$database SCAN_NETLIST=$netlist \
  openroad -no_init -exit "$repo/tests/scan/write_netlist.tcl" >"$build/netlist.log" 2>&1
status=$?
grep '^scan:' "$build/netlist.log"
[ "$status" -eq 0 ] && [ -s "$netlist" ] || { tail -n 20 "$build/netlist.log"; fail "netlist not written"; }

# Build cell models from Liberty functions
cells=$build/cells.v
rm -f "$cells"
commands=""
for file in "${liberty[@]}"; do
  commands+="read_liberty -ignore_miss_func $file; "
done
echo "scan: writing cell models from ${#liberty[@]} Liberty files"
yosys -q -l "$build/cells.log" -p "$commands write_verilog -noattr $cells" >/dev/null 2>&1
[ -s "$cells" ] || { tail -n 20 "$build/cells.log"; fail "cell models not written"; }

# Stop on a master without a model
missing=$(comm -23 \
  <(grep -oE '^ [A-Za-z][A-Za-z0-9_]* ' "$netlist" | tr -d ' ' | grep -vxE 'input|output|inout|wire|assign' | sort -u) \
  <(cat "$cells" "${models[@]}" | sed -nE 's/^ *module +([A-Za-z0-9_]+).*/\1/p' | sort -u))
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# Compile the netlist with Verilator
# The C++ is built without optimization, because the build takes far longer
# than the few microseconds that are simulated.
echo "scan: compiling with Verilator, $threads jobs"
rm -rf "$build/obj_dir"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$build/obj_dir" --top-module scan_shift_tb \
  "$testbench" "$netlist" "$cells" "${models[@]}" >"$build/build.log" 2>&1
[ -x "$build/obj_dir/Vscan_shift_tb" ] || { tail -n 30 "$build/build.log"; fail "Verilator build"; }
echo "scan: compiled after $((SECONDS - start)) s"

# Shift the patterns
# Random initial flop states show that nothing depends on a reset.
"$build/obj_dir/Vscan_shift_tb" +verilator+seed+1 +verilator+rand+reset+2 "${plusargs[@]}" | tee "$build/run.log"
status=${PIPESTATUS[0]}
echo "scan: finished after $((SECONDS - start)) s"
if [ "$status" -eq 0 ] && [ "$(grep -c '^scan: chain [0-7] PASS' "$build/run.log")" -eq 8 ] &&
  grep -q '^scan: PASS' "$build/run.log"; then
  exit 0
fi
echo "scan: FAIL"
exit 1
