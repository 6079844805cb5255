#!/bin/sh
# Smoother unit testbench in the simulator and in Verilator, and a fault run that must fail
# usage: tests/unit/smoother/run.sh [build folder] [seed] [blocks]
set -e
cd "$(dirname "$0")/../../.."
build=${1:-build/smoother/unit}
seed=${2:-1}
blocks=${3:-300}
mkdir -p "$build"

python3 tests/unit/smoother/gen_vectors.py "$build/vectors.hex" "$seed" "$blocks"

poppy sim -f tests/unit/smoother/files.f --top pnt_smoother_tb --seed "$seed" +vectors="$build/vectors.hex"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module pnt_smoother_tb \
  -Mdir "$build/verilator" -f tests/unit/smoother/files.f > "$build/verilator.log" 2>&1
"$build/verilator/Vpnt_smoother_tb" +vectors="$build/vectors.hex"

if "$build/verilator/Vpnt_smoother_tb" +vectors="$build/vectors.hex" +fault > "$build/fault.log" 2>&1; then
  echo "fault run passed, so the bench checks nothing"
  exit 1
fi
grep "BENCH FAIL" "$build/fault.log"
