#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds the power-up testbench and runs it on every seed
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)

BUILD_DIR=${BUILD_DIR:-build/powerup}
RTL_ROOT=${RTL_ROOT:-$ROOT}
DESIGN_FILE=${DESIGN_FILE:-design.json}
CASE_FILE=${CASE_FILE:-$ROOT/tests/cases/multipath_a.hex}
JOBS=4
RUN_SECONDS=600
MINIMUM_SEEDS=(1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16)
RANDOM_SEEDS=(17 18 19 20 21 22 23 24)

# ---------------------------------------------------------------- sources
RTL=$(cd "$RTL_ROOT" 2>/dev/null && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_FILE") || {
  echo "powerup: $RTL_ROOT/$DESIGN_FILE cannot be read"
  exit 1
}
if [ -z "${PDK_ROOT:-}" ]; then
  echo "powerup: PDK_ROOT is not set"
  exit 1
fi
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SOURCES=""
for file in $RTL tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv; do
  SOURCES="$SOURCES $RTL_ROOT/$file"
done
SOURCES="$SOURCES $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v $ROOT/tests/powerup/powerup_tb.sv"
for file in $SOURCES "$CASE_FILE"; do
  if [ ! -f "$file" ]; then
    echo "powerup: missing source $file"
    exit 1
  fi
done

# ---------------------------------------------------------------- build
mkdir -p "$BUILD_DIR"
BUILD_DIR=$(cd "$BUILD_DIR" && pwd)
rm -rf "$BUILD_DIR/obj" "$BUILD_DIR"/run.*
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$BUILD_DIR/obj" --top-module powerup_tb -o powerup \
  -I"$RTL_ROOT/rtl" $SOURCES > "$BUILD_DIR/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD_DIR/obj/powerup" ]; then
  grep -m 5 '%Error' "$BUILD_DIR/build.log"
  echo "powerup: build failed, see $BUILD_DIR/build.log"
  exit 1
fi
echo "build $((SECONDS - start)) s, RTL from $RTL_ROOT"

# ---------------------------------------------------------------- runs
# Every register without a reset starts from the seed's random value
run_one() {
  local seed=$1
  shift
  local log="$BUILD_DIR/run.$seed.log"
  timeout "$RUN_SECONDS" "$BUILD_DIR/obj/powerup" +verilator+rand+reset+2 "+verilator+seed+$seed" \
    "+case=$CASE_FILE" "$@" > "$log" 2>&1
  echo $? > "$log.rc"
}

start=$SECONDS
for seed in "${MINIMUM_SEEDS[@]}" "${RANDOM_SEEDS[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  if [[ " ${RANDOM_SEEDS[*]} " == *" $seed "* ]]; then
    run_one "$seed" +random_reset &
  else
    run_one "$seed" &
  fi
done
wait
elapsed=$((SECONDS - start))

# ---------------------------------------------------------------- verdicts
failed=0
for seed in "${MINIMUM_SEEDS[@]}" "${RANDOM_SEEDS[@]}"; do
  log="$BUILD_DIR/run.$seed.log"
  code=$(cat "$log.rc" 2>/dev/null || echo none)
  lengths=($(sed -n 's/^reset lengths: rst_core_n \([0-9]*\) clk_core, rst_axi_n \([0-9]*\) clk_axi (\(.*\))$/\1 \2 \3/p' "$log" | head -1))
  if [ ${#lengths[@]} -ne 3 ]; then
    lengths=(? ? unknown)
  fi
  last=$(grep '^POWERUP ' "$log" | tail -1)
  problem=$(grep -m 1 '%Error\|%Fatal' "$log")
  if [[ "$last" == "POWERUP PASS"* ]] && [ "$code" = 0 ] && [ -z "$problem" ]; then
    verdict=PASS
    detail=${last#POWERUP PASS: }
  else
    verdict=FAIL
    failed=1
    if [[ "$last" == "POWERUP FAIL"* ]]; then
      detail=${last#POWERUP FAIL: }
    elif [ -n "$problem" ]; then
      detail=$problem
    elif [ "$code" = 124 ]; then
      detail="stopped after $RUN_SECONDS s"
    else
      detail="no verdict line, exit code $code"
    fi
  fi
  printf 'seed %-3s %-4s rst_core_n %-2s rst_axi_n %-2s %-7s  %s\n' "$seed" "$verdict" "${lengths[@]}" "$detail"
done
echo "runs $elapsed s, logs in $BUILD_DIR"
exit $failed
