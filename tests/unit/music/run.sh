#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the MUSIC unit bench
# ============================================================================
set -euo pipefail
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/music}
seed=${SEED:-1}

if [[ -z "${PDK_ROOT:-}" ]]; then
  echo "BENCH FAIL PDK_ROOT is not set" >&2
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

mkdir -p "$build"
count=$(python3 "$root/tests/unit/music/vectors.py" "$build/vectors" --seed "$seed" | awk '{print $1}')

# Kit cell models for the clock gates
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module music_scan_tb --Mdir "$build/obj" \
  "$rtl/jialing_pkg.sv" "$rtl/clock_gate.sv" "$rtl/music_steering.sv" "$rtl/music_scan.sv" \
  "$root/tests/unit/music/music_scan_tb.sv" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "BENCH FAIL build"; exit 1; }

"$build/obj/Vmusic_scan_tb" +cases="$build/vectors/cases.hex" \
  +spectrum="$build/vectors/spectrum.hex" +count="$count" | tee "$build/run.log"

grep -q "^BENCH PASS$" "$build/run.log" && ! grep -q "BENCH FAIL" "$build/run.log"
