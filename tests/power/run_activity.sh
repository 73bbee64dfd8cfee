#!/usr/bin/env bash
# ============================================================================
# run_activity.sh
# Workload run with activity counters and a register dump
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

BUILD_DIR=${BUILD_DIR:-build/activity}
JOBS=${JOBS:-3}
SIMULATOR=${SIMULATOR:-verilator}
PERIOD_NS=12.0192
RUN=${RUN:-workload}

# ---------------------------------------------------------------- sources
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "run_activity: design.json cannot be read"
  exit 1
}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SOURCES="$RTL tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v tb/jialing_aoa_tb.sv tests/power/gate_activity.sv"
for file in $SOURCES; do
  if [ ! -f "$file" ]; then
    echo "run_activity: missing source $file"
    exit 1
  fi
done

# ---------------------------------------------------------------- build
# The bench's own build options, so that the run repeats the bench's cycles.
# Tracing is built in but only started by the run's +dump.
mkdir -p "$BUILD_DIR"
rm -rf "$BUILD_DIR/obj"
$SIMULATOR --binary --timing --timescale 1ns/1ps -j "$JOBS" --trace \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$BUILD_DIR/obj" --top-module jialing_aoa_tb -o bench \
  -Irtl $SOURCES > "$BUILD_DIR/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD_DIR/obj/bench" ]; then
  grep -m 5 '%Error' "$BUILD_DIR/build.log"
  echo "run_activity: build failed, see $BUILD_DIR/build.log"
  exit 1
fi

# ---------------------------------------------------------------- run
log="$BUILD_DIR/run.$RUN.log"
dump="$BUILD_DIR/$RUN.vcd"
"$BUILD_DIR/obj/bench" +verilator+seed+1 "+test=$RUN" "+period_ns=$PERIOD_NS" "+dump=$dump" > "$log" 2>&1
status=$?
last=$(grep -v '^- \|^FIGURE \|^ACTIVITY \|^\s*$' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "run_activity: run $RUN failed (exit $status, last line '$last'), see $log"
  exit 1
fi
gates=$(grep -c '^ACTIVITY gate ' "$log")
srams=$(grep -c '^ACTIVITY sram ' "$log")
if [ ! -s "$dump" ]; then
  echo "run_activity: run $RUN wrote no dump $dump"
  exit 1
fi
echo "run_activity: run $RUN passed, $gates gate and $srams SRAM counters in $log, registers in $dump"
