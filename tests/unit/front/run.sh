#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the front-end unit benches
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tests/unit/front
work=${WORK:-$root/build/unit/front}
rtl=${RTL:-$root/rtl}
seed=${SEED:-1}
model=$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
status=0

mkdir -p "$work"

# Passes only on BENCH PASS with no failure, error or failed assertion
check_log() {
  if grep -qx "BENCH PASS" "$1" && ! grep -qE "BENCH FAIL|ERROR|%Error|Assertion failed" "$1"; then
    echo "PASS $2"
  else
    echo "FAIL $2 (see $1)"
    status=1
  fi
}

# ----------------------------------------------------------------------------
# SRAM model in both simulators
# ----------------------------------------------------------------------------
verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
  -Wno-fatal --Mdir "$work/obj_sram" --top-module tb_sram_model \
  "$model" "$bench/tb_sram_model.sv" > "$work/sram_verilator_build.log" 2>&1 \
  || { echo "FAIL sram model build, Verilator"; exit 1; }
"$work/obj_sram/Vtb_sram_model" > "$work/sram_verilator.log" 2>&1 || true
check_log "$work/sram_verilator.log" "sram model, Verilator"

iverilog -g2012 -o "$work/sram_model.vvp" -s tb_sram_model \
  "$model" "$bench/tb_sram_model.sv" > "$work/sram_iverilog_build.log" 2>&1 \
  || { echo "FAIL sram model build, Icarus"; exit 1; }
vvp -n "$work/sram_model.vvp" +check_x > "$work/sram_iverilog.log" 2>&1 || true
check_log "$work/sram_iverilog.log" "sram model, Icarus"

# ----------------------------------------------------------------------------
# Front end against the accumulation model
# ----------------------------------------------------------------------------
python3 "$bench/make_vectors.py" "$work/vectors" --seed "$seed"

verilator --binary --timing --assert --no-sched-zero-delay -j 2 --x-assign unique --x-initial unique \
  -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj_front" --top-module tb_front \
  "$model" \
  "$rtl/jialing_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sram_512x32.sv" "$rtl/antenna_buffer.sv" \
  "$rtl/cir_input.sv" "$rtl/frame_control.sv" \
  "$bench/tb_front.sv" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  > "$work/front_build.log" 2>&1 \
  || { echo "FAIL front bench build (see $work/front_build.log)"; exit 1; }
"$work/obj_front/Vtb_front" +vectors="$work/vectors" +seed="$seed" \
  +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/front.log" 2>&1 || true
check_log "$work/front.log" "front end, seed $seed"

exit $status
