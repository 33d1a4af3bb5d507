#!/bin/bash
# Lone max* trial
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/lane/trial
mkdir -p "$out"

echo "trial: synthesizing scone_class_lse"
TMPDIR=/tmp SYNTH_DESIGN=flow/trial/class_lse.json SYNTH_OUT="$out" \
    yosys -q -l "$out/synth.log" -c flow/synth.tcl

echo "trial: placing on SS_aged"
TRIAL_DIR="$out" THREADS=4 openroad -exit -no_init flow/trial/place_trial.tcl 2>&1 | tee "$out/place.log"
