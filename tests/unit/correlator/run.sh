#!/bin/sh
# Correlator unit testbench in the simulator and in Verilator
# usage: tests/unit/correlator/run.sh [build folder] [seed]
set -e
cd "$(dirname "$0")/../../.."
build=${1:-build/unit/correlator}
seed=${2:-1}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# the store's unknown values only show in four states, so this one runs in the simulator alone
poppy sim rtl/pnt_sram_32x46.sv tb/models/fakeram_32x46.v tests/unit/correlator/pnt_sram_32x46_tb.sv \
  --top pnt_sram_32x46_tb --seed "$seed"

python3 tests/unit/correlator/gen_vectors.py "$build/vectors.hex" "$seed"

poppy sim -f tests/unit/correlator/files.f "$cells" --top pnt_xcorr_tb --seed "$seed" +vectors="$build/vectors.hex"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pnt_xcorr_tb \
  -Mdir "$build/verilator" -f tests/unit/correlator/files.f "$cells"
"$build/verilator/Vpnt_xcorr_tb" +vectors="$build/vectors.hex"
