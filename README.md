# Jialing-AOA

Jialing-AOA is the angle-of-arrival and first-path solver of a UWB
secure-ranging chip. It accumulates the eight STS segments of each frame's
channel impulse response for four antennas into eight 512x32 SRAMs, finds
the first path against a measured noise floor, forms the 4x4 antenna
covariance around it, diagonalizes it with a cyclic complex Jacobi solver
and scans a 64-bin MUSIC spectrum. One 64-bit result word per solved frame
leaves on a valid/ready port, and a 192-bit ADC bus passes through in two
cycles. It is one flat level in sky130hd at 83.2 MHz (clk_core) with a
41.6 MHz AXI4-Lite register clock.

![Routed layout](doc/images/routed_small.png)

This README describes release 1.2.1, commit 01d0ee0. Its documents are
those of that commit, which completes the release record
`runs/r38_release_1_2_1.rst`, and its design files are those of commit
bc90890, which the release run signed off. One `make
signoff` from a clean checkout of bc90890 with an empty build folder (run
r38d, 7,904 s, flow at four threads, the base and ECO sign-off runs side by side at four
jobs each and then the fix's at eight) gave **SIGNOFF PASS** with the
release bars (`signoff run --release`) for the base revision
(`jialing_aoa`), the ECO revision (`jialing_aoa_eco`) and the fix revision
(`jialing_aoa_fix`), with `signoff/pending` empty, and the project's own
checks, the power-up bench, the hand-off view check and the read-back of
all three revisions' views at a one-instance top in both modes passed. The
documents' commit differs from bc90890 only in `README.md`, `doc/`, the new
run record and the rows appended to `runs/runs.csv` (run r38, section 6).
The picture is of the release 1.1 layout and was not drawn again; the 1.2
base layout was placed and routed again with the spare cells, whose places
`doc/images/spares.png` shows.

Release 1.2.1 mends a simulation check. The assertion that holds the
Jacobi lanes' phase pass to its width judged the lanes' vector registers,
which have no reset, before the first solve loaded them, and failed after
a legal reset from random start values. It now judges only data loaded
after the core reset, behind a valid bit that synthesis removes, and a
power-up bench (`make powerup`) holds every assertion from random start
values (run r38, specification section 10.1). The synthesized netlists
and the final DEFs of all three revisions are release 1.2's byte for
byte, so release 1.2.1 changes no layout.

Release 1.2 (commit 3977252 on the design files of 346f3be, run r37d) adds
spare cells to the base layout and a metal-only fix of one change
request. The base and ECO revisions keep release 1.1's RTL
(commit 16fefe9) and its synthesized netlist byte for byte (SHA-256
458da7fb...); the base layout holds 55 spare clusters, 539 cells and
3,596 um2, with 63 spare scan flip-flops on the chains and clock trees
(runs r35 and r36, specification sections 11.12 and 12.9). The fix
revision is the ECO revision's database with the change request of the
interface, section 4.4 (STATUS and IRQ_EN bit 4, NO_PATH), wired from 17
spare cells on mcon to met3 with no cell added, removed, resized or moved
and 34 nets rerouted; only the masks mcon, met1, via, met2, via2 and met3
differ from the ECO revision's (runs r36 and r37, specification section
12.10, integration notes section 10.3). Its RTL and bench changes are
patches in `eco/fix/`.

Release 1.1 is commit 947649f on the design files of commit 672a2c8 (run
r34), which recovered area and power on the same function, pins and
budgets; its figures stand in the table below beside 1.2's.

Release 1.0 is commit c2c6d46 (run r21b). A rebuild of that commit
reproduces run r21b's layout, views and checks against its own limits file
and testbench, which that commit holds. Where the limits, testbench and
cases of 1.1 are locked, sign-off's lock check fails there: 6 of the 28
locked files differ or are missing (the limits file, the testbench and the
four `clip_snapshot_antenna*` cases; `signoff lock` in a clone of
c2c6d46, run r34). With the 1.1 limits copied in, its goals fail as well,
by run r21b's figures (not run): the die of 6,484,609 um2 against 6,350,000,
60,358 synthesized cells against 54,000, 715,292 um2 of cell area against
680,000, and 113.22 mW against 108 mW.

## Targets and results

Every figure of the release 1.2.1 column comes from the release run r38d on
commit bc90890 (`runs/runs.csv`, `runs/r38_release_1_2_1.rst`). The
netlists and final DEFs are release 1.2's, and every figure but coverage
equals that of release 1.2's run r37d on commit 346f3be. Every
figure of the release 1.1 column comes from run r34 on commit 672a2c8, and
every figure of the release 1.0 column from run r21b on commit c2c6d46,
unless the last column names another run. Where a 1.2.1 figure names no
revision, it holds for all three. Every area is given as sign-off counts it.

| Target | Limit | Release 1.2.1 (r38d) | Release 1.1 (r34) | Release 1.0 (r21b) | Other run |
|---|---|---|---|---|---|
| Synthesized standard cells | goal 54,000; ceiling 74,000 | 51,535 | 51,535 | 60,358 | |
| Placed cell area, no fill, decap or tap | goal 680,000 um2 | 676,626 um2 base, 676,629 um2 ECO and fix | 673,372 um2 base, 673,375 um2 ECO | 715,292 um2 | |
| Power on the workload at ss | goal 108 mW | 92.12 mW base, 91.95 mW ECO and fix | 90.63 mW base, 90.46 mW ECO | 113.22 mW | |
| Setup slack, func, ss | no negative slack | +0.327 ns | +0.361 ns (both) | +0.934 ns (both) | |
| Hold slack, func, ff | no negative slack, flow's aim 0.15 ns | +0.1500 ns base, +0.1427 ns ECO and fix | +0.1495 ns (both) | +0.122 ns (both) | |
| Result latency | at most 2,600 cycles (one lane) | 1,507 cycles | 1,507 cycles | 1,507 cycles | |
| Jacobi loop | at most 21 cycles | 20 cycles | 20 cycles | 20 cycles | bench assertion |
| Clock insertion delay, every sink | at most 3.5 ns | 3.494 ns at ss | 3.432 ns at ss | 3.323 ns at ss | |
| Clock skew, SRAM clock pins included | at most 0.6 ns | 0.540 ns at ss base, 0.539 ns ECO and fix | 0.437 ns at ss | 0.563 ns at ss | |
| Port registers about the mean | within 0.4 ns | -0.117 / +0.077 ns at ss | -0.137 / +0.055 ns at ss | -0.173 / +0.370 ns at ss | |
| SRAM read capture hold margin | at least 0.050 ns | +0.709 / +0.344 ns base, +0.708 / +0.343 ns ECO and fix (ss / ff, estimate) | +0.712 / +0.341 ns (ss / ff, estimate) | +0.705 / +0.365 ns (ss / ff, estimate) | |
| Clock gates | | 84 | 84 | 27 | r26, r27 |
| Static IR drop | at most 3% per rail | 0.36% | 0.36% base, 0.36% ECO | 0.43% base, 0.44% ECO | |
| Die | 2:1, 46% at the floorplan, at most 6,350,000 um2 | 3,563.20 x 1,781.60 um (6,348,197 um2), 45.99% | 3,563.20 x 1,781.60 um (6,348,197 um2), 45.99% | 3,601.28 x 1,800.64 um (6,484,609 um2) | |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, 0 antenna and router violations | 0 DRC, LVS clean, 0 antenna and router violations | clean | |
| Coverage | 90% of lines and branches | 99.01% and 98.70%; fix 99.01% and 98.71% of the patched RTL (1.2: 99.00% and 98.69%; fix 99.01% and 98.70%) | 99.00% and 98.69% | 98.97% and 98.11% | |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20; fix on the patched RTL alike | 26 of 30, 15 of 20 | 28 of 30, 15 of 20 | |
| ECO: cells added, moved or resized | 400, 1,500 | 0 added, 517 moved, 82 of them resized | 0 added, 519 moved, 82 of them resized | 0 added, 543 moved, 102 resized | |
| Spare reach, clk_core and clk_axi | 400 um, 200 um | 371.2 um; 142.2 and 23.9 um | no spares | no spares | |
| Fix: cells added, removed, resized, moved | 0 | 0, 0, 0, 0; 34 nets rerouted | | | |
| Fix: masks that differ from the ECO revision | mcon to met3 | mcon, met1, via, met2, via2, met3 | | | |
| Fix: changed paths | no negative slack | setup +5.747 ns at ss, hold +0.226 ns at ff | | | |
| Hand-off views read at a top | within 0.05 ns of sign-off | 1,080 figures in both modes, worst 0.005 ns | 720 figures in both modes, worst 0.010 ns | 336 figures, worst 0.049 ns | |

Clock figures come from the project's clock-tree report with the kit's
maximum RC rules at ss and minimum rules at ff. Every SRAM timing and power
figure rests on the macro's typical-only view and is an estimate. The die
goal of release 1.0 was 6,490,000 um2; the limit column gives those of
releases 1.1 and 1.2.

## What is closed and what is open

Closed in release 1.0: the full-size RTL of every unit, the interface and
the specification, the reference model and its accuracy study, the
testbench of eleven runs, the `LANES` decision and the size plan (run r15),
the constraints of both modes, the floorplan, power grid, scan (ten chains),
clock trees, routing and GDS, the SRAM read capture margin (run r16), the
ECO revision as a script on the routed base database, the hand-off views of
both revisions and their read-back at a one-instance top (runs r19, r20),
and the project's own checks: the four-state reset check, the scan shift
through every chain, the floorplan check, the clock-tree report with the
SRAM capture margin, the hand-off view check and the read-back.

Closed in release 1.1 (runs r22 to r34): where the power and area of 1.0
go (r22, specification section 12.8 corrected), hand-off constraints for
each corner and a read-back that keeps the block's coupling (r23), IR feed
points written from the floorplan (r24), hold repaired after detailed
routing to the flow's 0.15 ns (r25), SRAM clock gates (r26), clock gates in
place of the hold multiplexers of wide words (r27), synthesis set for placed
area at maximum effort (r28, r31), the joined clock tree of 84 gates (r29),
the read-back of the shift-mode views at the top (r30), one vectoring
pipeline for the solver's phase and angle (r31) with its clock tree (r32),
clipping cases whose saturated sums reach the result word, the freeze at
16fefe9 and the outline derived again at 46% (r33, specification sections
12.1 and 14), the new outline and the extended testbench in the limits and
the lock, the proof of survivor 23 in `make formal` (r34), and the release
run (r34, SIGNOFF PASS with the release bars for both revisions).
`signoff/pending` is empty. CI passes in a clean clone of commit 947649f
with an empty HOME (506 s). Later commits change only this README.

Closed in release 1.2 (runs r35 to r37):

- 55 spare clusters in the base layout, placed once the clock tree is
  balanced: 539 cells and 3,596 um2, 63 spare scan flip-flops (55 on
  clk_core, 8 on clk_axi) stitched into the chains, gates with tied
  inputs, an antenna diode and a tie cell in each. Flip-flops within
  100 um of a free leaf hang on it; the 26 farther ones hang on a spare
  tree of their own that the tree builder balances (72 cells, 966 um2).
  Every placed register and logic gate lies within 371.2 um of a cluster
  with a clk_core flip-flop and gates, and every clk_axi register within
  142.2 um of a clk_axi spare (`make check-spares`,
  `doc/images/spares.png`). The synthesized netlist is release 1.1's byte
  for byte.
- The fix revision of the change request: RTL and bench patches in
  `eco/fix/`, its design file and sign-off configuration with the
  [frozen] items, the script that wires the spares and routes only the
  changed nets on met1 to met3 with every other net held, the splice, the
  mask list, the changed-path slack (`scripts/fix_paths.tcl`) and the
  picture of its routed nets (`doc/images/fix_nets.png`). Run r37 found
  the two slew misses of run r36h in the script (a branch that left its
  segment for one 210 um back along the net, and reset loads on a
  flip-flop of drive 1) and mended them without a base change.
- The recorded run of all three levels (`make signoff
  SIGNOFF_FLAGS=--record` on 682a1dc, run r37c, rows in
  `runs/signoff.csv`): SIGNOFF PASS for the base (29 passed), ECO (30)
  and fix (30) revisions. The release run r37d: SIGNOFF PASS with the
  release bars for the base (30 passed), ECO (31) and fix (31)
  revisions, its record check included. In both runs the fix's frozen
  check passes 11 of 11 items with 0 cells added, removed, resized or
  moved and 34 nets rerouted, equal to the script's list; own checks of
  all three, the spare report, the mask list, hand-off views of all
  three and their read-back pass. `signoff/pending` is empty.
- CI passed in a clean clone of commit 3977252 with an empty HOME
  (400 s).

Closed in release 1.2.1 (run r38):

- The phase-width assertion of the Jacobi lanes judges only data loaded
  after the core reset (commit d74c219). The synthesized netlists are
  release 1.2's byte for byte (SHA-256 458da7fb... for the base and ECO
  revisions, cd50b14a... for the fix's patched RTL).
- The power-up bench (`tests/powerup/`, commits 13301ce and bc90890): 24
  random start states, 16 of them with both resets at their minimum
  lengths, 3,000 idle cycles with every assertion on and one frame
  checked word by word, in Verilator (`make powerup`, `make
  powerup-fix`, in CI) and in the team's simulator (`check-powerup`, in
  the own checks of the base and fix revisions). On release 1.2's RTL it
  fails on 15 and 19 of 24 seeds, and it passes all 24 on the base and
  patched fix RTL in both. Every other assertion of the RTL was read for
  data without a reset that passes only while unknown, and none was
  found (run r38, section 4).
- The release run r38d: SIGNOFF PASS with the release bars for the base
  (30 passed), ECO (31) and fix (31) revisions; the
  own checks, the power-up bench on both RTLs, the view check and the
  read-back pass, and every final DEF and every figure but coverage
  equals run r37d's.
- CI passes in a clean clone of commit 01d0ee0 with an empty HOME
  (601 s). Later commits change only this README.

Open, and listed in runs r37 and r38, the design review and the integration notes:

- The base's clock insertion at ss is 3.494 ns against 3.5 ns; the
  latest sink is a gated register of the covariance unit, whose leaf
  read 3.438 to 3.494 ns over the layouts of runs r35 to r37.
- Hold at ff reads +0.1427 ns in the ECO and fix revisions, 7 ps under
  the hold stage's 0.15 ns aim, and positive.
- The spare clusters are placed by reach from placed logic only, and none
  stands along the channels between the SRAM rows (design review U6):
  the fix carries the NO_PATH flag on repair's strong copy and a 260 um
  branch, at 0.642 ns of slew at ss against 0.75 ns. The fix extends only
  base nets with met4 wiring, since an extended branch of another net was
  read as open by the extractor in run r36g, for a cause not found.
- Both mutant draws stand at their bar over all modules (26 of 30) with no
  margin. The survivors cannot be reached by a run: survivors 5, 17, 23 and
  109 are proved by `make formal`, and 4, 93, 96, 97 and 103 are argued
  from the RTL by reading only, among them the inverted clock at one
  eigenvector element's gate (run r27). The eight survivors of run r17
  stand as listed there.
- The proof runner keeps only the checks named `a_*` at the top of a
  miter, so the buffer miter's port checks and its two assumptions were
  never part of its proofs (design review, finding T5). Its proofs rest on
  its output checks alone; the new miter of survivor 23 holds all six of
  its checks, and the runner fails it with fewer.
- The SRAM macro has a typical view only, so every SRAM timing and power
  figure is an estimate.
- The power-up bench simulates one Jacobi lane (`LANES` = 1), one case
  and no reset in the middle of a frame; two lanes were read only. A
  single seed finds the fixed fault with a chance of about one half, so
  the bench relies on its 24 seeds.
- No shift-mode timing model is written: the read-back uses the functional
  model, written with `scan_en` at 0, in shift mode too, and `scan_en` is
  held constant in both modes. No top level has placed the block's
  abstract or joined its grid.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs the power-up bench, runs `signoff run --only
lock,design,bench,coverage,mutants`, runs the mutant proofs (`make
formal`), synthesizes and places the design, holds the placed design to
the floorplan and scan targets, runs `signoff run --early` on the placed
DEF and proves the placed netlist equal to the RTL.

`make signoff` rebuilds the base layout, the ECO revision and the fix
revision to GDS from a clean checkout, signs the base and ECO revisions off
side by side and then the fix revision, with the release bars, runs the
project's own checks of all three (`make powerup`, `make powerup-fix`,
`make signoff-own`, `make eco-own`, `make fix-own`), writes the hand-off views of the three revisions (`make
handoff`) and reads them back at a one-instance top (`make handoff-read`). Other targets: `make unit`
(the unit benches), `make bench` (the top-level testbench in Verilator), `make powerup`
(the power-up bench from random start values),
`make formal`, `make synth`, `make synth-area` (the area-mapped size
baseline), `make floorplan`, `make power-sources` (the IR feed points at
the met5 strap ends, written from the floorplan for both sign-off
configurations), `make place`, `make cts`, `make route`, `make hold`
(hold repair on the routed database), `make final`, `make eco` (the ECO
revision on the final base database), `make fix` (the fix revision on the
ECO revision's database), `make fix-masks` (the mask list of the fix),
`make check-spares` (the spare report and map), `make pictures` (layout and
congestion pictures), `make power-breakdown` (power by group, unit, clock
gate and register bank from a sign-off run), `make accuracy` (the reference
model's accuracy study) and `make cases` (regenerates `tests/cases/`).

## Tools

The project needs the `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. Synthesis, placement and routing, simulation
and equivalence checking use the team's tools, which `tools/README.rst`
names with their versions and the steps that each runs. Beside them the
project uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA
(pictures, clock report, hand-off SPEF and read-back), KLayout (GDS
merge), Verilator 5, SymbiYosys with Yosys and Yices (mutant proofs),
Python 3 with NumPy, ImageMagick (pictures), and the sky130A kit in
`$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Documents

- `doc/spec.rst`: the Jialing-AOA Specification (units and their planned
  size, pipeline, memories, the Jacobi loop, latency, floorplan and
  clocking, sizes and margins, RTL freeze).
- `doc/interface.rst`: the Jialing-AOA Interface (ports, registers, result
  word, resets, frame rules and collisions).
- `doc/design_review.rst`: the design review record.
- `doc/integration.rst`: the Jialing-AOA Integration Notes (the hand-off
  views of the three revisions, placement, power, clocks, budgets, how to
  rebuild the views, and the release notes).
- `runs/`: the table of runs, the sign-off figures and a record of each run
  that decided something.
