#!/usr/bin/env bash
# ============================================================================
#  run.sh
#  Build and run the FMA lane unit testbench
# ============================================================================
set -euo pipefail

repository=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$repository/build/arith/fma}
mkdir -p "$build"

python3 "$repository/tb/unit/fma/gen_fma_vectors.py" \
    --count "${COUNT:-20000}" --seed "${SEED:-1}" --out "$build/fma_vectors.txt"

verilator --binary --timing -j 2 --top-module tb_fma_lane -Mdir "$build/obj" -o tb_fma_lane \
    "$repository/tb/unit/fma/icg_model.sv" \
    "$repository/rtl/pc_clock_gate.sv" \
    "$repository/rtl/pc_fma_multiplier.sv" \
    "$repository/rtl/pc_fma_adder.sv" \
    "$repository/rtl/pc_fma_normalizer.sv" \
    "$repository/rtl/pc_fma_lane.sv" \
    "$repository/tb/unit/fma/tb_fma_lane.sv" > "$build/build.log"

"$build/obj/tb_fma_lane" +verilator+quiet +vectors="$build/fma_vectors.txt" | tee "$build/run.log"
test "$(tail -n 1 "$build/run.log")" = "BENCH PASS"
