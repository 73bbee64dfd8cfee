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

This README describes release 1.0, commit c2c6d46, which remains the
signed-off design. One `make signoff` from a clean checkout of that commit
with an empty build folder (run r21b, 98 minutes) gave **SIGNOFF PASS** with
the release bars (`signoff run --release`) for the base revision and for the
ECO revision, and the project's own checks, the hand-off view checks and
the read-back of the views at a one-instance top passed for both. The
picture is of run r29's layout of release 1.1 (commit aef333a); that of
release 1.0 is in the history of `doc/images`.

Release 1.1 recovers area and power on the same function, pins and budgets.
Its RTL is frozen at commit 24c1048. Its recorded sign-off (run r29, layout
of commit aef333a) is **SIGNOFF OPEN** for both revisions: every check
passes, and the only open item is the specification's cell-area goal,
listed in `signoff/pending` (712,152 um2, 4.7% over). A fourth attempt
(run r31) shared the solver's idle vectoring hardware and signed off at
665,620 um2, but sign-off's mutant draw then takes in a mutant that the
locked testbench never reaches, so it stays out of the freeze on the
branch `candidate-shared-vectoring`. The 1.1 figures stand beside 1.0's
below. Its hand-off views were written and read back at a one-instance top
in the same run, and in shift mode too in run r30; their release and the
release run of 1.1 come later, once the new outline is in the limits.

## Targets and results

Every figure of the release 1.0 column comes from run r21b on commit
c2c6d46, and every figure of the release 1.1 column from run r29
(`runs/runs.csv`, `runs/signoff.csv`), unless the last column names
another run.

| Target | Limit | Release 1.0 | Release 1.1 (r29) | Other run |
|---|---|---|---|---|
| Synthesized standard cells | goal 54,000; ceiling 74,000 | 60,358 | 53,411 | r28 |
| Placed cell area, no fill, decap or tap | goal 680,000 um2 | 715,292 um2 | 712,152 um2 (open) | r28, r31 |
| Power on the workload at ss | goal 108 mW | 113.22 mW | 92.54 mW base, 92.39 mW ECO | r22, r26, r27 |
| Setup slack, func, ss | no negative slack | +0.934 ns (both) | +0.678 ns (both) | |
| Hold slack, func, ff | no negative slack, flow's aim 0.15 ns | +0.122 ns (both) | +0.149 ns base, +0.147 ns ECO | r25 |
| Result latency | at most 2,600 cycles (one lane) | 1,507 cycles | 1,507 cycles | |
| Jacobi loop | at most 21 cycles | 20 cycles | 20 cycles | bench assertion |
| Clock insertion delay, every sink | at most 3.5 ns | 3.323 ns at ss | 3.335 ns at ss | |
| Clock skew, SRAM clock pins included | at most 0.6 ns | 0.563 ns at ss | 0.588 ns at ss | |
| Port registers about the mean | within 0.4 ns | -0.173 / +0.370 ns at ss | -0.215 / +0.089 ns at ss | |
| SRAM read capture hold margin | at least 0.050 ns | +0.705 / +0.365 ns (ss / ff, estimate) | +0.655 / +0.312 ns (ss / ff, estimate) | |
| Clock gates | | 27 | 84 | r26, r27 |
| Static IR drop | at most 3% per rail | 0.43% base, 0.44% ECO | 0.36% base, 0.36% ECO | |
| Die | 2:1, 46% at the floorplan, at most 6,490,000 um2 | 3,601.28 x 1,800.64 um | 3,579.52 x 1,789.76 um (6,406,530 um2), 45.98% | |
| DRC, LVS, antennas, routing | clean | clean | 0 DRC, LVS clean, 0 antenna and router violations | |
| Coverage | 90% of lines and branches | 98.97% and 98.11% | 98.99% and 98.68% | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | 26 of 30, 15 of 20 | |
| ECO: cells added, moved or resized | 400, 1,500 | 0 added, 543 moved, 102 resized | 0 added, 539 moved, 83 of them resized | |
| Hand-off views read at a top | within 0.05 ns of sign-off | 336 figures, worst 0.049 ns | 360 figures within their tolerance, worst 0.025 ns; 720 with shift mode | r23, r30 |

Clock figures come from the project's clock-tree report with the kit's
maximum RC rules at ss and minimum rules at ff. Every SRAM timing and power
figure rests on the macro's typical-only view and is an estimate.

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

Closed for release 1.1 (runs r22 to r31): where the power and area of 1.0
go (r22, specification section 12.8 corrected), hand-off constraints for
each corner and a read-back that keeps the block's coupling (r23), IR feed
points written from the floorplan (r24), hold repaired after detailed
routing to the flow's 0.15 ns (r25), SRAM clock gates (r26), clock gates in
place of the hold multiplexers of wide words (r27), synthesis at 110% of
the period at maximum effort (r28), the outline derived again at 46%
(specification section 12.1), the joined clock tree of 84 gates (r29),
the read-back of the shift-mode views at the top (r30, 720 figures in
both modes), and the shared vectoring candidate judged through sign-off
(r31).
CI passes in a clean clone of commit 20272fe (9 minutes).

Open, and listed in the design review and the integration notes:

- The cell-area goal of 680,000 um2: 712,152 um2 in run r29, after four
  attempts (runs r27, r28 and r31). Scan flip-flops take about 233,000
  um2, and the placement's rebuffers and rebuilt cones for the solver's
  CORDIC stages about 115,000 um2. It stands in `signoff/pending`, so
  release 1.1 is not signed off.
- The shared vectoring candidate of run r31 meets the cell-area goal
  (665,620 um2 at sign-off) and keeps the function, but no locked case
  saturates antenna 1's Q sum, so a mutant of its draw survives (25 of 30
  against 26). A clipping case that saturates that sum at taps 222 and 223
  catches it (run r31, section 9). Its first layout failed the clock-tree
  report (0.811 ns of skew at ss). Its last (run r32l, 673,372 um2, 90.63
  mW) passes the clock-tree report, the project's own checks and the
  read-back, and fails sign-off only on the mutant draw.
- Mutant survivors argued invisible at the ports by reading only: the
  eight of run r17 and a new one that inverts the clock at one eigenvector
  element's gate (run r27). Survivor 17 (the SRAM gate enable stuck open)
  and three of run r17 are proved. A proof of 96 was left undecided.
- The SRAM macro has a typical view only, so every SRAM timing and power
  figure is an estimate.
- The clock skew of release 1.1 keeps 0.012 ns to its limit, and the
  hold stage aims exactly at 0.15 ns.
- No shift-mode timing model is written: the read-back uses the functional
  model, written with `scan_en` at 0, in shift mode too, and `scan_en` is
  held constant in both modes. No top level has placed the block's
  abstract or joined its grid. The views of release 1.1 were written and
  read back in runs r29 and r30 but are not released.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs `signoff run --only lock,design,bench,coverage,mutants`,
runs the mutant proofs (`make formal`), synthesizes and places the design,
holds the placed design to the floorplan and scan targets, runs `signoff
run --early` on the placed DEF and proves the placed netlist equal to the
RTL.

`make signoff` rebuilds the base layout and the ECO revision to GDS from a
clean checkout, signs both off side by side with the release bars, runs the
project's own checks of both (`make signoff-own`, `make eco-own`), writes
the hand-off views of both revisions (`make handoff`) and reads them back
at a one-instance top (`make handoff-read`). Other targets: `make unit`
(the unit benches), `make bench` (the top-level testbench in Verilator),
`make formal`, `make synth`, `make synth-area` (the area-mapped size
baseline), `make floorplan`, `make power-sources` (the IR feed points at
the met5 strap ends, written from the floorplan for both sign-off
configurations), `make place`, `make cts`, `make route`, `make hold`
(hold repair on the routed database), `make final`, `make eco` (the ECO
revision on the final base database), `make pictures` (layout and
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
  views of both revisions, placement, power, clocks, budgets, how to
  rebuild the views, and the release notes).
- `runs/`: the table of runs, the sign-off figures and a record of each run
  that decided something.
