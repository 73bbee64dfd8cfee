#!/usr/bin/env bash
# ============================================================================
# run.sh
# Mask list on a clipped GDS and a moved cell
# ============================================================================
# Usage: tests/masks/run.sh   (BUILD or FLOW_RESULTS name the final GDS)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

PYTHON_EXE=${PYTHON_EXE:-python3}
BUILD=${BUILD:-build}
FLOW_RESULTS=${FLOW_RESULTS:-$BUILD/jialing_aoa/results}
GDS=$FLOW_RESULTS/6_final.gds
METALS=met1,via,met2,via2,met3,mcon

# The middle of the solver region, where cells are densest
BOX="1720 700 1840 780"

if [ ! -f "$GDS" ]; then
  echo "masks test: missing input $GDS"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ---------------------------------------------------------------- test inputs
# shellcheck disable=SC2086
"$PYTHON_EXE" tests/masks/make_case.py --gds "$GDS" --box $BOX --out "$work" || {
  echo "masks test: the test inputs were not built"
  exit 1
}

# ---------------------------------------------------------------- cases
failures=0
output=""

check() {
  local name=$1 expected=$2 text=$3
  shift 3
  local status verdict
  output=$("$PYTHON_EXE" scripts/mask_list.py "$@" --out "$work/$name.rst" 2>&1)
  status=$?
  if [ "$expected" = PASS ]; then
    verdict=$([ $status -eq 0 ] && grep -q '^MASKS PASS$' <<< "$output" && grep -q "$text" <<< "$output" \
      && echo met || echo MISSED)
  else
    verdict=$([ $status -eq 1 ] && grep -q "^MASKS FAIL: .*$text" <<< "$output" && echo met || echo MISSED)
  fi
  printf '%-13s expected %-4s exit %d  %s\n' "$name" "$expected" "$status" "$verdict"
  sed 's/^/    /' <<< "$output"
  if [ "$verdict" != met ]; then
    failures=$((failures + 1))
  fi
}

check same       PASS '^MASKS: none$'               "$work/clip.gds" "$work/clip.gds" --allow "$METALS"
check moved      FAIL 'diff.drawing.*differ outside' "$work/clip.gds" "$work/moved.gds" --allow "$METALS"
for layer in diff.drawing poly.drawing li1.drawing; do
  if ! grep -q "^MASKS: .*$layer" <<< "$output"; then
    echo "moved: $layer is not listed"
    failures=$((failures + 1))
  fi
done
listed=$(sed -n 's/^MASKS: //p' <<< "$output" | tr -d ' ')
check all_listed PASS '^MASKS: '                    "$work/clip.gds" "$work/moved.gds" --allow "$listed"
check unknown    FAIL 'not in the layer names: metal1' "$work/clip.gds" "$work/clip.gds" --allow metal1
check no_file    FAIL 'cannot read'                 "$work/clip.gds" "$work/absent.gds" --allow "$METALS"

if [ $failures -gt 0 ]; then
  echo "masks test: $failures expectations missed"
  exit 1
fi
echo "masks test: every expectation met"
