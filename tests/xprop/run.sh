#!/bin/bash
# Four-state reset simulation

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/model/xprop}
rtl=${RTL_DIR:-$repo/rtl}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Check the tools and inputs
for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "xprop: FAIL, $tool not found"; exit 1; }
done
for file in "$kit_cells" "$repo/tests/cases/workload.stream.hex" "$repo/tests/cases/workload.info.hex"; do
  [ -f "$file" ] || { echo "xprop: FAIL, $file not found"; exit 1; }
done
mkdir -p "$build"

# Compile the top with the kit cells and the SRAM models
echo "xprop: compiling in $build"
rm -f "$build/xprop.vvp"
iverilog -g2012 -o "$build/xprop.vvp" -s scone_xprop_tb \
  -y "$rtl" -y "$repo/tb/models" -Y .sv -Y .v \
  "$repo/tests/xprop/xprop_tb.sv" "$kit_cells" 2>&1 |
  grep -v "ifnone with an edge-sensitive path" | tee "$build/compile.log"
if [ ! -f "$build/xprop.vvp" ]; then
  echo "xprop: FAIL, compile"
  exit 1
fi

# Simulate once from unknown state
# The run passes only with its PASS line, no FAIL line and a zero exit.
echo "xprop: simulating from unknown state"
log="$build/run.log"
vvp -n "$build/xprop.vvp" +cases="$repo/tests/cases" "$@" | tee "$log"
status=${PIPESTATUS[0]}

# Report design assertions without judging them
assertions=$(grep -c "^ERROR:" "$log")
[ "$assertions" -eq 0 ] || echo "xprop: note, $assertions design assertion messages in $log"
if [ "$status" -eq 0 ] && grep -q "^xprop: PASS" "$log" && ! grep -q "^xprop: FAIL" "$log"; then
  echo "xprop: PASS"
  exit 0
fi
echo "xprop: FAIL"
exit 1
