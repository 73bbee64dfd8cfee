#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the Jacobi unit bench for one and two lanes
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit/jacobi}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
COUNT=${COUNT:-40}
SEED=${SEED:-1}
JOBS=${JOBS:-2}
HERE=$ROOT/tests/unit/jacobi

SOURCES=(
  "$RTL_DIR/jialing_pkg.sv"
  "$RTL_DIR/clock_gate.sv"
  "$RTL_DIR/cordic_gain.sv"
  "$RTL_DIR/cordic_vectoring.sv"
  "$RTL_DIR/cordic_rotate.sv"
  "$RTL_DIR/jacobi_lane.sv"
  "$RTL_DIR/jacobi_solver.sv"
  "$HERE/sky130_fd_sc_hd__sdlclkp_2.sv"
  "$HERE/jacobi_solver_tb.sv"
)

status=0
for lanes in ${LANES_LIST:-1 2}; do
  work=$BUILD/lanes$lanes
  mkdir -p "$work"

  # Expected results
  cases=$(python3 "$HERE/make_vectors.py" --lanes "$lanes" --count "$COUNT" \
          --seed "$SEED" --out "$work/vectors")

  # Simulator build
  verilator --binary --timing --assert --timescale 1ns/1ps -j "$JOBS" \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module jacobi_solver_tb -GLANES="$lanes" -GCASES="$cases" \
    --Mdir "$work/obj" -o jacobi_solver_tb "${SOURCES[@]}" > "$work/build.log" 2>&1 \
    || { echo "lanes $lanes: build failed, see $work/build.log"; status=1; continue; }

  "$work/obj/jacobi_solver_tb" +vectors="$work/vectors" > "$work/run.log" 2>&1 || true
  if grep -qx "BENCH PASS" "$work/run.log" && ! grep -qE "BENCH FAIL|Assertion failed|%Error" "$work/run.log"; then
    echo "lanes $lanes: $(grep -E '^[0-9]+ cases' "$work/run.log"), BENCH PASS"
  else
    echo "lanes $lanes: BENCH FAIL, see $work/run.log"
    grep -E "MISS|FAIL|Assertion|Error" "$work/run.log" | head -n 10
    status=1
  fi
done
exit $status
