#!/bin/bash
# Datapath latency test

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/model/latency}
classes=${NUM_CLASSES:-3}
rtl=${RTL_DIR:-$repo/rtl}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Check the tools and inputs
command -v verilator >/dev/null || { echo "latency: FAIL, verilator not found"; exit 1; }
[ -f "$kit_cells" ] || { echo "latency: FAIL, $kit_cells not found"; exit 1; }
mkdir -p "$build"

# Write tables, pairs and expected beats from the model
python3 "$repo/tests/latency/gen_tables.py" "$build/latency.hex" "$classes" ||
  { echo "latency: FAIL, table generation"; exit 1; }

# Build the bench around decode, both lanes and the output
echo "latency: building in $build"
rm -rf "$build/obj_dir"
verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --Mdir "$build/obj_dir" --top-module scone_latency_tb -GNUM_CLASSES="$classes" \
  -y "$rtl" -y "$repo/tb/models" +libext+.sv+.v \
  "$repo/tests/latency/latency_tb.sv" "$kit_cells" >"$build/build.log" 2>&1
if [ ! -x "$build/obj_dir/Vscone_latency_tb" ]; then
  tail -n 30 "$build/build.log"
  echo "latency: FAIL, build"
  exit 1
fi

# Run; a missing PASS line or a non-zero exit fails
echo "latency: running"
"$build/obj_dir/Vscone_latency_tb" +vectors="$build/latency.hex" "$@" | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ] && grep -q "^latency: PASS" "$build/run.log" &&
  grep -Eq "^latency_cycles [0-9]+$" "$build/run.log"; then
  exit 0
fi
echo "latency: FAIL"
exit 1
