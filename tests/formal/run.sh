#!/usr/bin/env bash
# ============================================================================
# run.sh
# Sequential equivalence proofs of surviving mutants
# ============================================================================
# Usage: tests/formal/run.sh [MUTANT...]   (BUILD_DIR moves the work folders)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/formal
cd "$root"

# ---------------------------------------------------------------- mutants
# draw:number  miter  module  line  text as the mutant check changes it
declare -A MITER FILE LINE TEXT EXPECT
MITER[seed1:5]=queue_miter
FILE[seed1:5]=rtl/frame_control.sv
LINE[seed1:5]=207
TEXT[seed1:5]='    if (1'"'"'b0 && (tail_valid || !pop)) begin'

MITER[seed1:110]=queue_miter
FILE[seed1:110]=rtl/frame_control.sv
LINE[seed1:110]=190
TEXT[seed1:110]='      tail_valid <= push & head_valid & (tail_valid | ~pop) | tail_valid & pop;'

MITER[seed2:13]=queue_miter
FILE[seed2:13]=rtl/frame_control.sv
LINE[seed2:13]=198
TEXT[seed2:13]='      head_clipped <= ~tail_clipped;'

# The SRAM clock gate's enable stuck open. The macro then also sees the
# idle edges, after which its read data is unknown, so the proof compares
# the buffer's outputs only where they are used.
MITER[seed1:17]=buffer_miter
FILE[seed1:17]=rtl/sram_512x32.sv
LINE[seed1:17]=34
TEXT[seed1:17]='  assign access = port0_enable | 1'"'"'b1;'

# Survivor 23 of the release 1.1 freeze: port 0 of antenna 1's bank 1
# enabled in every cycle (the write term of its enable stuck at 1). The
# write pin, address and data are unchanged, and the extra cycles are reads,
# so the proof has a miter of its own whose port 0 check covers writes only.
# The copy changes bank 1 alone, as the mutant does.
MITER[freeze:23]=buffer_write_miter
FILE[freeze:23]=rtl/antenna_buffer.sv
LINE[freeze:23]=115
TEXT[freeze:23]='      .port0_enable ((b == 1 ? 1'"'"'b1 : port0_write) | port0_read),'

# Runs only when named: undecided within 900 s so far, and no proof
MITER[seed1:96]=detector_miter
FILE[seed1:96]=rtl/first_path.sv
LINE[seed1:96]=576
TEXT[seed1:96]='      done <= state == FINISH; short_noise <= short_flag;'

# A change that reaches the queue's outputs, which must not be proved. A
# frame takes 4,096 cycles, far beyond the base case, so it ends as a failed
# induction step rather than as a trace.
MITER[visible:clip]=queue_miter
FILE[visible:clip]=rtl/frame_control.sv
LINE[visible:clip]=202
TEXT[visible:clip]='      head_clipped <= ~push_clipped;'
EXPECT[visible:clip]=open

# A port 1 read alone that the gate does not pass, which must not be proved
MITER[visible:access]=buffer_miter
FILE[visible:access]=rtl/sram_512x32.sv
LINE[visible:access]=34
TEXT[visible:access]='  assign access = port0_enable | 1'"'"'b0;'
EXPECT[visible:access]=open

# A write that bank 1 never makes, which must not be proved in the miter
# that compares port 0 on writes only
MITER[visible:write]=buffer_write_miter
FILE[visible:write]=rtl/antenna_buffer.sv
LINE[visible:write]=116
TEXT[visible:write]='      .port0_write  (b == 1 ? 1'"'"'b0 : port0_write),'
EXPECT[visible:write]=open

ORDER=(seed1:5 seed1:110 seed2:13 seed1:17 freeze:23 visible:clip visible:access visible:write)
if [ $# -gt 0 ]; then
  ORDER=("$@")
fi

# ---------------------------------------------------------------- proofs
# Sources and clocking of each miter. Frame control's proofs take the
# clock gate as open, the detector's and the buffer's model its latch on
# both clock edges. The buffer's mutant sits one level down, so the buffer
# is copied to instantiate it, and its macro model has undriven words that
# are made free.
declare -A SOURCES MULTICLOCK ENGINE PARENT FREE
SOURCES[queue_miter]="rtl/jialing_pkg.sv rtl/clock_gate.sv rtl/cir_input.sv rtl/frame_control.sv
  rtl/solver_sequencer.sv tests/formal/gate_cell_formal.sv tests/formal/queue_miter.sv"
MULTICLOCK[queue_miter]=off
ENGINE[queue_miter]="smtbmc yices"
SOURCES[detector_miter]="rtl/jialing_pkg.sv rtl/clock_gate.sv rtl/solver_sequencer.sv rtl/first_path.sv
  rtl/result_queue.sv tests/formal/latch_gate_formal.sv tests/formal/detector_slice.sv tests/formal/detector_miter.sv"
MULTICLOCK[detector_miter]=on
ENGINE[detector_miter]="abc pdr"
SOURCES[buffer_miter]="rtl/jialing_pkg.sv rtl/clock_gate.sv rtl/sram_512x32.sv rtl/antenna_buffer.sv
  tests/formal/latch_gate_formal.sv tests/formal/sram_formal.sv tests/formal/buffer_miter.sv"
MULTICLOCK[buffer_miter]=on
ENGINE[buffer_miter]="abc pdr"
PARENT[buffer_miter]=rtl/antenna_buffer.sv
FREE[buffer_miter]="setundef -undriven -anyseq"
# The same sources and clocking. Its mutants sit in the buffer itself, so
# no parent is copied.
SOURCES[buffer_write_miter]="rtl/jialing_pkg.sv rtl/clock_gate.sv rtl/sram_512x32.sv rtl/antenna_buffer.sv
  tests/formal/latch_gate_formal.sv tests/formal/sram_formal.sv tests/formal/buffer_write_miter.sv"
MULTICLOCK[buffer_write_miter]=on
ENGINE[buffer_write_miter]="abc pdr"
FREE[buffer_write_miter]="setundef -undriven -anyseq"

# Checks that each proof must hold after the runner's filter, which keeps
# only the checks named a_* at the top of a miter. Set where a miter's
# checks were written for it; a proof that holds fewer fails.
declare -A CHECKS
CHECKS[buffer_write_miter]=6
status=0

for key in "${ORDER[@]}"; do
  if [ -z "${MITER[$key]:-}" ]; then
    echo "FAIL $key: no such mutant in this script"
    status=1
    continue
  fi
  name=${key/:/_}
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"

  # Mutated copy, renamed so that it sits beside the reference
  source=${FILE[$key]}
  module=$(basename "$source" .sv)
  awk -v line="${LINE[$key]}" -v text="${TEXT[$key]}" -v module="$module" '
    NR == line { print text; next }
    $1 == "module" && $2 == module { sub(module, module "_mutant"); print; next }
    { print }' "$source" > "$work/mutant.sv"
  changed=$(diff "$source" "$work/mutant.sv" | grep -c '^>')
  if [ "$changed" -ne 2 ]; then
    echo "FAIL $key: mutation changed $changed lines of $source, expected the module line and one more"
    status=1
    continue
  fi

  files=""
  for file in ${SOURCES[${MITER[$key]}]}; do
    files="$files $root/$file"
  done

  # Copy of the parent that instantiates the mutant
  parent=${PARENT[${MITER[$key]}]:-}
  if [ -n "$parent" ]; then
    awk -v module="$module" -v parent="$(basename "$parent" .sv)" '
      $1 == "module" && $2 == parent { sub(parent, parent "_mutant"); print; next }
      $1 == module { sub(module, module "_mutant") }
      { print }' "$parent" > "$work/parent.sv"
    changed=$(diff "$parent" "$work/parent.sv" | grep -c '^>')
    if [ "$changed" -ne 2 ]; then
      echo "FAIL $key: copy of $parent changed $changed lines, expected the module line and one instance"
      status=1
      continue
    fi
    files="$files $work/parent.sv"
  fi

  cat > "$work/proof.sby" <<SBY
[options]
mode prove
depth 12
multiclock ${MULTICLOCK[${MITER[$key]}]}

[engines]
${ENGINE[${MITER[$key]}]}

[script]
read_slang --top ${MITER[$key]} --timescale 1ns/1ps $files $work/mutant.sv
chformal -remove t:\$check c:a_* %d
prep -top ${MITER[$key]}
setundef -zero -init
${FREE[${MITER[$key]}]:-}
opt_merge
opt_clean
SBY

  start=$(date +%s)
  timeout ${PROOF_SECONDS:-900} sby -f -d "$work/proof" "$work/proof.sby" > "$work/sby.log" 2>&1
  result=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -1 | cut -d'(' -f2)
  seconds=$(( $(date +%s) - start ))
  expected=${EXPECT[$key]:-PASS}
  wanted=${CHECKS[${MITER[$key]}]:-}
  if [ -n "$wanted" ]; then
    held=$(grep -c 'cell \$check' "$work/proof/model/design.il" 2>/dev/null)
    if [ "${held:-0}" -ne "$wanted" ]; then
      echo "FAIL $key ${MITER[$key]}: the proof held ${held:-no} checks, expected $wanted (see $work/proof/model/design.il)"
      status=1
      continue
    fi
  fi
  if [ "$result" = "$expected" ] && [ "$expected" = "PASS" ]; then
    echo "PROVED $key ${MITER[$key]} ${seconds} s"
  elif [ "$expected" = "open" ] && [ -n "$result" ] && [ "$result" != "PASS" ] && [ "$result" != "ERROR" ]; then
    echo "NOT PROVED $key ${MITER[$key]}: ${result}, as expected, ${seconds} s"
  else
    echo "FAIL $key ${MITER[$key]}: ${result:-no verdict} after ${seconds} s (see $work/sby.log)"
    status=1
  fi
done

exit $status
