#!/bin/sh
# Correlator unit testbench in the simulator and in Verilator
# usage: tests/unit/correlator/run.sh [build folder] [seed]
set -e
cd "$(dirname "$0")/../../.."
build=${1:-build/unit/correlator}
seed=${2:-1}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

python3 tests/unit/correlator/gen_vectors.py "$build/vectors.hex" "$seed"

poppy sim -f tests/unit/correlator/files.f "$cells" --top pnt_xcorr_tb --seed "$seed" +vectors="$build/vectors.hex"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pnt_xcorr_tb \
  -Mdir "$build/verilator" -f tests/unit/correlator/files.f "$cells"
"$build/verilator/Vpnt_xcorr_tb" +vectors="$build/vectors.hex"
