#!/usr/bin/env bash
# ============================================================================
# run.sh
# Lint, build and run the detector unit benches
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/detect"
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/detect}
seed=${SEED:-1}
jobs=2

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "UNIT FAIL: $tool not found"; exit 1; }
done
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# Package constants that a unit leaves unused are not reported
lint() {
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$1" "$rtl/jialing_pkg.sv" "${@:2}"
}

lint first_path "$rtl/clock_gate.sv" "$here/sky130_fd_sc_hd__sdlclkp_2.sv" "$rtl/first_path.sv"
lint phase_cordic "$rtl/clock_gate.sv" "$here/sky130_fd_sc_hd__sdlclkp_2.sv" "$rtl/phase_cordic.sv"
lint covariance "$rtl/clock_gate.sv" "$here/sky130_fd_sc_hd__sdlclkp_2.sv" \
  "$rtl/phase_cordic.sv" "$rtl/covariance.sv"

# ----------------------------------------------------------------------------
# Cases from the models
# ----------------------------------------------------------------------------
python3 "$here/make_cases.py" --out "$build/cases" --seed "$seed"
detector_count=$(wc -l < "$build/cases/detector_settings.hex")
covariance_count=$(wc -l < "$build/cases/covariance_center.hex")

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
status=0

bench() {
  local top=$1
  local count=$2
  shift 2
  rm -rf "$build/$top"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/$top" -o sim "$@" > "$build/$top.build.log" 2>&1 \
    || { echo "UNIT FAIL: $top does not build, see $build/$top.build.log"; status=1; return; }
  "$build/$top/sim" +cases="$build/cases" +count="$count" > "$build/$top.log" 2>&1 || true
  grep -E "^(FIGURE|BENCH)" "$build/$top.log" || true
  if [ "$(grep -c '^BENCH PASS' "$build/$top.log")" -ne 1 ] \
     || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$build/$top.log"; then
    echo "UNIT FAIL: $top, see $build/$top.log"
    status=1
  fi
}

bench tb_first_path "$detector_count" \
  "$rtl/jialing_pkg.sv" "$rtl/clock_gate.sv" "$here/sky130_fd_sc_hd__sdlclkp_2.sv" \
  "$rtl/first_path.sv" "$here/tb_first_path.sv"

bench tb_covariance "$covariance_count" \
  "$rtl/jialing_pkg.sv" "$rtl/clock_gate.sv" "$here/sky130_fd_sc_hd__sdlclkp_2.sv" \
  "$rtl/phase_cordic.sv" "$rtl/covariance.sv" "$here/tb_covariance.sv"

if [ "$status" -eq 0 ]; then
  echo "UNIT PASS"
fi
exit "$status"
