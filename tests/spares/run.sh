#!/usr/bin/env bash
# ============================================================================
# run.sh
# Spare report on good and bad test inputs
# ============================================================================
# Usage: tests/spares/run.sh   (BUILD or FLOW_RESULTS name the final DEF)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

PYTHON=${PYTHON:-python3}
BUILD=${BUILD:-build}
FLOW_RESULTS=${FLOW_RESULTS:-$BUILD/jialing_aoa/results}
SRAM_LEF=${SRAM_LEF:-$BUILD/jialing_aoa/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef}
PLATFORM_LEF=${PLATFORM_LEF:-${FLOW_HOME:-}/platforms/sky130hd/lef}
DEF=$FLOW_RESULTS/6_final.def
CHAINS=$FLOW_RESULTS/scan_chains.txt

for file in "$DEF" "$CHAINS" "$SRAM_LEF" "$PLATFORM_LEF/sky130_fd_sc_hd.tlef" "$PLATFORM_LEF/sky130_fd_sc_hd_merged.lef"; do
  if [ ! -f "$file" ]; then
    echo "spares test: missing input $file"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ---------------------------------------------------------------- test inputs
"$PYTHON" tests/spares/make_case.py --def "$DEF" --lef "$PLATFORM_LEF/sky130_fd_sc_hd_merged.lef" \
  --lef "$SRAM_LEF" --scan-chains "$CHAINS" --out "$work" || {
  echo "spares test: the test inputs were not built"
  exit 1
}
missing=$(awk '$1 == "missing_spare" {print $2}' "$work/case.txt")
far_flop=$(awk '$1 == "far_flop" {print $2}' "$work/case.txt")

awk -v name="$missing" 'BEGIN {OFS = "\t"} $2 == name {$3 = "sky130_fd_sc_hd__nor2_2"} {print}' \
  "$work/spares.tsv" > "$work/wrong_master.tsv"
awk -v name="$far_flop" 'BEGIN {OFS = "\t"} $2 == name {$4 = "clk_axi"} {print}' \
  "$work/spares.tsv" > "$work/far_axi.tsv"
{ cat "$work/spares.tsv"; echo "cluster instance master clock"; } > "$work/unparsed.tsv"
sed '/^END COMPONENTS/,$d' "$work/good.def" > "$work/cut.def"

# ---------------------------------------------------------------- cases
# name  expected verdict  text of a verdict line  DEF  spares list  extra options
failures=0

check() {
  local name=$1 expected=$2 text=$3 def=$4 list=$5
  shift 5
  local output status verdict
  output=$("$PYTHON" scripts/spare_report.py --def "$def" \
    --lef "$PLATFORM_LEF/sky130_fd_sc_hd.tlef" --lef "$PLATFORM_LEF/sky130_fd_sc_hd_merged.lef" --lef "$SRAM_LEF" \
    --spares "$list" --scan-chains "$CHAINS" --out "$work/$name.txt" "$@" 2>&1)
  status=$?
  if [ "$expected" = PASS ]; then
    verdict=$([ $status -eq 0 ] && grep -q '^SPARES PASS: ' <<< "$output" && echo met || echo MISSED)
  else
    verdict=$([ $status -eq 1 ] && grep -q "^SPARES FAIL: .*$text" <<< "$output" && echo met || echo MISSED)
  fi
  printf '%-13s expected %-4s exit %d  %s\n' "$name" "$expected" "$status" "$verdict"
  sed 's/^/    /' <<< "$output"
  if [ "$verdict" != met ]; then
    failures=$((failures + 1))
  fi
}

check good          PASS ''                         "$work/good.def"    "$work/spares.tsv" --png "$work/good.png"
check removed       FAIL 'D_core .* more than 400'  "$work/removed.def" "$work/removed.tsv"
check missing       FAIL "$missing is listed but not in the DEF" "$work/missing.def" "$work/spares.tsv"
check wrong_master  FAIL "$missing is .* listed as"  "$work/good.def"    "$work/wrong_master.tsv"
check far_axi       FAIL "from clk_axi spare $far_flop" "$work/good.def" "$work/far_axi.tsv"
check stray         FAIL 'cluster 02 spans .* more than 60 um' "$work/stray.def" "$work/spares.tsv"
check unparsed      FAIL 'unparsed line'            "$work/good.def"    "$work/unparsed.tsv"
check cut_def       FAIL 'END COMPONENTS missing'   "$work/cut.def"     "$work/spares.tsv"
check no_list       FAIL 'cannot read'              "$work/good.def"    "$work/absent.tsv"

if [ ! -s "$work/good.png" ]; then
  echo "picture of the good case not written"
  failures=$((failures + 1))
fi

if [ $failures -gt 0 ]; then
  echo "spares test: $failures expectations missed"
  exit 1
fi
echo "spares test: every expectation met"
