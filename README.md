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

This README describes release 1.0, commit c2c6d46. One `make signoff` from a
clean checkout of that commit with an empty build folder (run r21b, 98
minutes) gave **SIGNOFF PASS** with the release bars (`signoff run
--release`) for the base revision and for the ECO revision, and the
project's own checks, the hand-off view checks and the read-back of the
views at a one-instance top passed for both. `signoff/pending` is empty.
The design is signed off. The picture is of that run's layout.

## Targets and results

Every figure below comes from run r21b on commit c2c6d46 unless the last
column names another run (`runs/runs.csv`, `runs/signoff.csv`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | first estimate about 37,000, corrected plan 60,358 (r15a) | 60,358 synthesized | r21b |
| Synthesized cells (ceiling) | 74,000 | 60,358 | r21b |
| `LANES` | 1 or 2, nearest the estimate | 1 (74,927 against 114,860) | r01, 8a16c86 |
| Setup slack, func, ss | no negative slack | +0.934 ns (both revisions) | r21b |
| Hold slack, func, ff | no negative slack | +0.122 ns (both revisions) | r21b |
| Shift mode, setup and hold | no negative slack | +16.607 ns setup at ss, +0.122 ns hold at ff | r21b |
| Result latency | at most 2,600 cycles (one lane) | 1,507 cycles | r21b |
| Jacobi loop | at most 21 cycles | 20 cycles | bench assertion, r21b |
| Clock insertion delay, every sink | at most 3.5 ns | 3.323 ns at ss (`clk_core`) | r21b |
| Clock skew, SRAM clock pins included | at most 0.6 ns | 0.563 ns at ss, 0.262 ns at ff | r21b |
| Port registers about the mean | within 0.4 ns | -0.173 / +0.370 ns at ss | r21b |
| SRAM read capture hold margin | at least 0.050 ns | +0.705 ns at ss, +0.365 ns at ff (estimate, typical-only view) | r21b |
| Static IR drop | at most 3% per rail | 0.43% base, 0.44% ECO | r21b |
| Die | 2:1, at most 6,490,000 um2 | 3,601.28 x 1,800.64 um (6,484,609 um2) | r21b |
| Utilization | 46% at the floorplan | 48.0% routed | r21b |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, 0 antenna and router violations | r21b |
| Coverage | 90% of lines and branches | 98.97% and 98.11% | r21b |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | r21b |
| ECO: CIR input delay 6.0 ns | no negative slack | +3.139 ns setup at ss | r21b |
| ECO: `adc_out` on the north edge, 6.6 ns out | no negative slack | +2.865 ns setup at ss | r21b |
| ECO: cells added, moved or resized | 400, 1,500 | 0 added, 543 moved, 102 of them resized | r21b |
| Hand-off views read at a top | within 0.05 ns of sign-off | 336 figures of both revisions within 0.050 ns (worst -0.049 ns, pessimistic at the top) | r21b |

Clock figures come from the project's clock-tree report with the kit's
maximum RC rules at ss and minimum rules at ff. The ECO slacks by port come
from the ECO script's report on its extraction, and the rest of the ECO's
figures from its sign-off.

## What is closed and what is open

Closed: the full-size RTL of every unit (frozen at 74bae9a), the interface
and the specification, the reference model and its accuracy study, the
testbench of eleven runs, the `LANES` decision and the corrected size plan
(run r15), the constraints of both modes, the floorplan, power grid, scan
(ten chains), clock trees, routing and GDS, hold at ff traced and repaired
(run r18), the SRAM read capture margin (run r16), the ECO revision as a
script on the routed base database, the hand-off views of both revisions
with SPEF as sign-off extracts it and constraints for each corner, and
their read-back at a one-instance top (runs r19, r20 and r23), and the project's own checks: the four-state reset
check, the scan shift through every chain, the floorplan check, the
clock-tree report with the SRAM capture margin, the hand-off view check and
the read-back. CI passes in a clean clone of c2c6d46 (about 15 minutes).

Open, and listed in the design review and the integration notes:

- Eight mutant survivors of the two draws (24, 93, 96, 97 and 103 of the
  default draw, 9, 92 and 103 of the second) are argued to be invisible at
  the ports by reading the RTL only. Three others are proved equal at frame
  control's outputs (run r17). A proof of 96 was left undecided.
- Hold at ff carries +0.122 ns at sign-off, below the 0.15 ns that the
  last hold repair leaves on global-route estimates, because no hold repair
  runs after detailed routing (run r18).
- The SRAM read capture margin rests on the macro's typical-only view, so
  its data-change term is an estimate (run r16). Every SRAM timing figure
  is an estimate for the same reason.
- The cell count is 63% above the first estimate. The corrected plan takes
  it, and an area-mapped synthesis gives 38,722 cells as the baseline of a
  later area recovery, not yet tried (run r15).
- The shift-mode views are checked for their ports only and were not read
  back at the top. No top level has placed the block's abstract or joined
  its grid.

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
configurations), `make place`, `make cts`, `make route`, `make
final`, `make eco` (the ECO revision on the final base database), `make
pictures` (layout and congestion pictures), `make accuracy` (the reference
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
