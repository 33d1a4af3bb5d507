#!/bin/bash
# Mid datapath unit test

set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/mid/unit}
seed=${SEED:-1}
rtl=${RTL_DIR:-$repo/rtl}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Check the tools and the kit model
for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "run.sh: $tool not found"; exit 1; }
done
[ -f "$kit_cells" ] || { echo "run.sh: $kit_cells not found"; exit 1; }

mkdir -p "$build"

# Compile
echo "run.sh: compiling into $build"
iverilog -g2012 -o "$build/tb_mid.vvp" -s tb_mid \
  "$repo/tests/unit/mid/tb_mid.sv" \
  "$rtl/scone_transpose.sv" \
  "$rtl/scone_decode.sv" \
  "$rtl/scone_output.sv" \
  "$rtl/scone_clock_gate.sv" \
  "$kit_cells" 2>&1 | grep -v "ifnone with an edge-sensitive path" || true
[ -f "$build/tb_mid.vvp" ] || { echo "run.sh: compile failed"; exit 1; }

# Simulate
echo "run.sh: simulating with seed $seed $*"
timeout 900 vvp -n "$build/tb_mid.vvp" +seed=$seed "$@" | tee "$build/tb_mid.log"

# A missing PASS line, an assertion or a crash fails the test
if grep -q "tb_mid: PASS" "$build/tb_mid.log" && ! grep -Eqi "assert|error" "$build/tb_mid.log"; then
  echo "run.sh: PASS"
else
  echo "run.sh: FAIL"
  exit 1
fi
