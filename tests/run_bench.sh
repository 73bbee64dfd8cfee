#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds the testbench in Verilator and runs every run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/bench}
JOBS=${JOBS:-3}
PERIOD_NS=12.0192
RUNS=(workload reset_core reset_axi reset_both queue_full cir_errors clipping detector_edges music_edges axi settings)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

# ---------------------------------------------------------------- sources
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "run_bench: design.json cannot be read"
  exit 1
}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SOURCES="$RTL tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v tb/jialing_aoa_tb.sv"
for file in $SOURCES; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing source $file"
    exit 1
  fi
done

# ---------------------------------------------------------------- build
mkdir -p "$BUILD_DIR"
rm -rf "$BUILD_DIR/obj"
verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$BUILD_DIR/obj" --top-module jialing_aoa_tb -o bench \
  -Irtl $SOURCES > "$BUILD_DIR/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD_DIR/obj/bench" ]; then
  grep -m 5 '%Error' "$BUILD_DIR/build.log"
  echo "run_bench: build failed, see $BUILD_DIR/build.log"
  exit 1
fi

# ---------------------------------------------------------------- runs
run_one() {
  local name=$1
  local log="$BUILD_DIR/run.$name.log"
  "$BUILD_DIR/obj/bench" +verilator+seed+1 "+test=$name" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  echo $? > "$log.rc"
}

for name in "${RUNS[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  run_one "$name" &
done
wait

# ---------------------------------------------------------------- verdicts
failed=0
total=0
for name in "${RUNS[@]}"; do
  log="$BUILD_DIR/run.$name.log"
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  seconds=${seconds:-0}
  total=$(python3 -c "print(round($total + $seconds, 2))")
  last=$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^\s*$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && [ "$(cat "$log.rc")" = 0 ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-16s %-4s %7s s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m 1 '^FIGURE' "$log")"
done
echo "total $total s"
exit $failed
