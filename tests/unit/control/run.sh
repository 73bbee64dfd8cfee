#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the control unit benches
# ============================================================================
# Usage: tests/unit/control/run.sh   (BUILD_DIR moves the build output)

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
rtl=$root/rtl
out=${BUILD_DIR:-$root/build}/unit/control
mkdir -p "$out"

misses=0
runs=0

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
build() {
  name=$1
  shift
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique \
      --top-module "$name" -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1; then
    echo "MISS build $name (see $out/$name.build.log)"
    misses=$((misses + 1))
  fi
}

build tb_axi_regs \
  "$rtl/jialing_pkg.sv" "$rtl/clock_gate.sv" "$here/gate_cell_model.sv" \
  "$rtl/event_crossing.sv" "$rtl/axi_regs.sv" "$here/tb_axi_regs.sv"

build tb_result_queue \
  "$rtl/clock_gate.sv" "$here/gate_cell_model.sv" \
  "$rtl/result_queue.sv" "$here/tb_result_queue.sv"

build tb_solver_sequencer \
  "$rtl/jialing_pkg.sv" "$rtl/clock_gate.sv" "$here/gate_cell_model.sv" "$rtl/solver_sequencer.sv" "$here/tb_solver_sequencer.sv"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only when its last line is BENCH PASS.
run() {
  name=$1
  label=$2
  shift 2
  log=$out/$name.$label.log
  runs=$((runs + 1))
  if [ ! -x "$out/$name/sim" ]; then
    echo "MISS $name $label (not built)"
    misses=$((misses + 1))
    return
  fi
  "$out/$name/sim" "$@" > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "pass $name $label"
  else
    echo "MISS $name $label (see $log)"
    misses=$((misses + 1))
  fi
}

zero="+verilator+rand+reset+0"
random="+verilator+rand+reset+2"

run tb_axi_regs regs_1        +test=regs +seed=1 $zero
run tb_axi_regs regs_2        +test=regs +seed=2 $zero
run tb_axi_regs regs_random   +test=regs +seed=3 $random +verilator+seed+11
run tb_axi_regs core_first    +test=core_first +seed=4 $random +verilator+seed+12
run tb_axi_regs axi_first     +test=axi_first +seed=5 $random +verilator+seed+13

run tb_result_queue seed_1    +seed=1 $zero
run tb_result_queue seed_2    +seed=2 $zero
run tb_result_queue random    +seed=3 $random +verilator+seed+14

run tb_solver_sequencer seed_1 +seed=1 $zero
run tb_solver_sequencer seed_2 +seed=2 $zero
run tb_solver_sequencer random +seed=3 $random +verilator+seed+15

# ----------------------------------------------------------------------------
# Result word against the model
# ----------------------------------------------------------------------------
runs=$((runs + 1))
if python3 "$root/model/result.py" "$out"/tb_solver_sequencer.seed_*.log "$out"/tb_solver_sequencer.random.log; then
  echo "pass model result words"
else
  echo "MISS model result words"
  misses=$((misses + 1))
fi

echo "$runs runs, $misses missed"
[ "$misses" -eq 0 ]
