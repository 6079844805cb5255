#!/bin/sh
# CORDIC unit testbench in the simulator and in Verilator
# usage: tests/unit/cordic/run.sh [build folder] [seed]
set -e
cd "$(dirname "$0")/../../.."
build=${1:-build/unit/cordic}
seed=${2:-1}
mkdir -p "$build"

python3 tests/unit/cordic/gen_vectors.py "$build/vectors.hex" "$seed"

poppy sim -f tests/unit/cordic/files.f --top pnt_cordic_tb --seed "$seed" +vectors="$build/vectors.hex"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pnt_cordic_tb \
  -Mdir "$build/verilator" -f tests/unit/cordic/files.f
"$build/verilator/Vpnt_cordic_tb" +vectors="$build/vectors.hex"
