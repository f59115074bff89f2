#!/usr/bin/env bash
# ============================================================================
#  run.sh
#  Build and run the reciprocal unit testbench
# ============================================================================
set -euo pipefail

repository=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$repository/build/arith/recip}
mkdir -p "$build"

python3 "$repository/tb/unit/recip/gen_recip_vectors.py" \
    --count "${COUNT:-20000}" --seed "${SEED:-1}" --out "$build/recip_vectors.txt"

verilator --binary --timing -j 2 --top-module tb_recip -Mdir "$build/obj" -o tb_recip \
    "$repository/tb/unit/fma/icg_model.sv" \
    "$repository/rtl/pc_clock_gate.sv" \
    "$repository/rtl/pc_recip_table.sv" \
    "$repository/rtl/pc_recip.sv" \
    "$repository/tb/unit/recip/tb_recip.sv" > "$build/build.log"

"$build/obj/tb_recip" +verilator+quiet +vectors="$build/recip_vectors.txt" | tee "$build/run.log"
test "$(tail -n 1 "$build/run.log")" = "BENCH PASS"
