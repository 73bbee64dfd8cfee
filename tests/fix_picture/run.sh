#!/usr/bin/env bash
# ============================================================================
# run.sh
# Fix nets picture on a small hand-written DEF pair
# ============================================================================
# Usage: tests/fix_picture/run.sh   (PLATFORM_LEF names the sky130hd LEF folder)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

PYTHON=${PYTHON:-python3}
PLATFORM_LEF=${PLATFORM_LEF:-${FLOW_HOME:-}/platforms/sky130hd/lef}

for file in "$PLATFORM_LEF/sky130_fd_sc_hd.tlef" "$PLATFORM_LEF/sky130_fd_sc_hd_merged.lef"; do
  if [ ! -f "$file" ]; then
    echo "fix picture test: missing input $file"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ---------------------------------------------------------------- test inputs
cat > "$work/final.def" <<'EOF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 6 ;
    - driver sky130_fd_sc_hd__buf_2 + PLACED ( 5520 10880 ) N ;
    - load sky130_fd_sc_hd__dfxtp_1
      + PLACED ( 30360 16320 ) N ;
    - spare_01_0 sky130_fd_sc_hd__inv_2 + PLACED ( 20240 13600 ) FS ;
    - spare_01_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 40480 10880 ) N ;
    - spare_01_2 sky130_fd_sc_hd__nor2_1 + PLACED ( 45080 10880 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + PLACED ( 10120 10880 ) N ;
END COMPONENTS
END DESIGN
EOF

# fix_a is a whole reroute with vias inside one statement, fix_b a branch
cat > "$work/routed.def" <<'EOF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
VIAS 1 ;
    - via2_1600_480 + VIARULE M1M2_PR + CUTSIZE 150 150 + LAYERS met1 via met2
      + CUTSPACING 170 170 + ENCLOSURE 85 165 55 85 + ROWCOL 1 2 ;
END VIAS
NETS 3 ;
    - fix_a ( driver X ) ( spare_01_0 A ) + USE SIGNAL
      + ROUTED met1 ( 7130 12070 ) ( 12190 * ) M1M2_PR ( * 20230 ) M2M3_PR ( 21390 * )
      NEW met3 ( 21390 20230 ) M2M3_PR ( * 14790 0 )
      NEW li1 ( 21390 14790 ) L1M1_PR_MR
      NEW met1 ( 21390 14790 ) RECT ( -70 0 70 340 )
      NEW li1 ( 7130 12070 ) L1M1_PR_MR ;
    - fix_b ( PIN fix_attach_0 ) ( spare_01_1 A ) + USE SIGNAL
      + ROUTED met2 ( 32000 17510 ) ( 41170 * ) via2_1600_480 N ( * 12070 )
      NEW li1 ( 41170 12070 ) L1M1_PR_MR ;
    - idle ( load Q ) ( spare_01_2 A ) + USE SIGNAL ;
END NETS
END DESIGN
EOF

printf '# patch nets\nfix_a\nfix_b extended\n' > "$work/nets.txt"
printf '# used cells\nspare_01_0 sky130_fd_sc_hd__inv_2\nspare_01_1 sky130_fd_sc_hd__nand2_1\n' > "$work/cells.txt"

# Bad copies
{ cat "$work/nets.txt"; echo fix_c; } > "$work/absent_net.txt"
{ cat "$work/nets.txt"; echo idle; } > "$work/unrouted.txt"
{ cat "$work/nets.txt"; echo "fix_d rerouted"; } > "$work/unparsed_list.txt"
{ cat "$work/cells.txt"; echo "spare_01_9 sky130_fd_sc_hd__inv_2"; } > "$work/absent_cell.txt"
sed 's/nand2_1/nor2_1/' "$work/cells.txt" > "$work/wrong_master.txt"
sed 's/( 41170 \* ) via2_1600_480/( 41170 * ) via2_missing/' "$work/routed.def" > "$work/unknown_via.def"
sed 's/( \* 20230 ) M2M3_PR/( * 20230 ) M2M3_PR ( 21390 )/' "$work/routed.def" > "$work/short_point.def"
sed '/^END NETS/,$d' "$work/routed.def" > "$work/cut.def"
sed 's/NEW li1 ( 41170 12070 ) L1M1_PR_MR ;/NEW met4 ( 32000 17510 ) ( * 30000 ) ;/' \
  "$work/routed.def" > "$work/met4.def"

# ---------------------------------------------------------------- cases
# name  expected verdict  text of the output line  routed DEF  final DEF  nets  cells
failures=0

check() {
  local name=$1 expected=$2 text=$3 routed=$4 final=$5 nets=$6 cells=$7
  local output status verdict picture=$work/$name.png
  output=$("$PYTHON" scripts/fix_nets_picture.py --def "$final" --routed "$routed" --nets "$nets" \
    --cells "$cells" --lef "$PLATFORM_LEF/sky130_fd_sc_hd.tlef" --lef "$PLATFORM_LEF/sky130_fd_sc_hd_merged.lef" \
    --margin 5 --width 600 --png "$picture" 2>&1)
  status=$?
  if [ "$expected" = PASS ]; then
    verdict=$([ $status -eq 0 ] && grep -q "^FIX PICTURE WRITTEN: .*$text" <<< "$output" \
      && [ "$(head -c 8 "$picture" | od -An -tx1 | tr -d ' \n')" = 89504e470d0a1a0a ] && echo met || echo MISSED)
  else
    verdict=$([ $status -eq 1 ] && grep -q "^FIX PICTURE FAIL: .*$text" <<< "$output" \
      && [ ! -e "$picture" ] && echo met || echo MISSED)
  fi
  printf '%-14s expected %-4s exit %d  %s\n' "$name" "$expected" "$status" "$verdict"
  sed 's/^/    /' <<< "$output"
  if [ "$verdict" != met ]; then
    failures=$((failures + 1))
  fi
}

routed=$work/routed.def
final=$work/final.def
nets=$work/nets.txt
cells=$work/cells.txt
check good          PASS '2 nets (1 extended), 2 spare cells, segments met1 2, met2 3, met3 1, other layers none, 7 vias' \
  "$routed" "$final" "$nets" "$cells"
check other_layer   PASS 'other layers met4'                        "$work/met4.def" "$final" "$nets" "$cells"
check absent_net    FAIL 'fix_c is listed but not in the NETS'      "$routed" "$final" "$work/absent_net.txt" "$cells"
check unrouted      FAIL 'idle has no routing'                      "$routed" "$final" "$work/unrouted.txt" "$cells"
check unparsed_list FAIL 'unparsed line: fix_d rerouted'            "$routed" "$final" "$work/unparsed_list.txt" "$cells"
check absent_cell   FAIL 'used cell spare_01_9 is not in'           "$routed" "$final" "$nets" "$work/absent_cell.txt"
check wrong_master  FAIL 'spare_01_1 is .*nand2_1 in .* but listed as .*nor2_1' \
  "$routed" "$final" "$nets" "$work/wrong_master.txt"
check unknown_via   FAIL "unparsed routing of fix_b: unexpected 'via2_missing'" \
  "$work/unknown_via.def" "$final" "$nets" "$cells"
check short_point   FAIL 'unparsed routing of fix_a: point with 1 values' \
  "$work/short_point.def" "$final" "$nets" "$cells"
check cut_routed    FAIL 'no complete NETS section'                 "$work/cut.def" "$final" "$nets" "$cells"
check no_final      FAIL 'cannot read'                              "$routed" "$work/absent.def" "$nets" "$cells"

if [ $failures -gt 0 ]; then
  echo "fix picture test: $failures expectations missed"
  exit 1
fi
echo "fix picture test: every expectation met"
