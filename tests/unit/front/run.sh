#!/bin/bash
# Front end unit test

set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/front/unit}
rtl=${RTL_DIR:-$repo/rtl}
seeds=${SEEDS:-1 2 3}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Check the tools and the kit model
for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "run.sh: $tool not found"; exit 1; }
done
[ -f "$kit_cells" ] || { echo "run.sh: $kit_cells not found"; exit 1; }

mkdir -p "$build"
rm -f "$build/tb_front.vvp"

# Compile
# Icarus is used because Verilator does not model the kit's flip-flop primitives edge by edge.
echo "run.sh: compiling into $build"
iverilog -g2012 -o "$build/tb_front.vvp" -s tb_front \
  "$repo/tests/unit/front/tb_front.sv" \
  "$rtl/scone_reset.sv" \
  "$rtl/scone_rst_sync.sv" \
  "$rtl/scone_ingest.sv" \
  "$rtl/scone_packet_decoder.sv" \
  "$rtl/scone_lb_ram.sv" \
  "$rtl/scone_clock_gate.sv" \
  "$repo/tb/models/fakeram_256x64.v" \
  "$kit_cells" 2>&1 | grep -v "ifnone with an edge-sensitive path" || true
[ -f "$build/tb_front.vvp" ] || { echo "run.sh: compile failed"; exit 1; }

# Simulate each seed
status=0
for seed in $seeds; do
  log=$build/tb_front_$seed.log
  echo "run.sh: simulating seed $seed $*"
  vvp -n "$build/tb_front.vvp" +seed=$seed "$@" | tee "$log" || true

  # A missing PASS line, an assertion or a crash fails the seed
  if grep -q "tb_front: PASS" "$log" && ! grep -Eq "^ERROR|tb_front: ERROR|[Aa]ssertion" "$log"; then
    echo "run.sh: seed $seed PASS"
  else
    echo "run.sh: seed $seed FAIL"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "run.sh: PASS"
else
  echo "run.sh: FAIL"
fi
exit $status
