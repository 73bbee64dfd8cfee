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

The sign-off command gives **SIGNOFF PASS** on the routed base layout in
both modes at every corner (run r14, layout of commit 36dddb8, RTL frozen at
74bae9a), and so does the ECO revision's own sign-off at its tightened
budgets (run r10f, ECO scripts of commit 2c04604 on that base). Every target
of the specification is met except the cell count, which is 63% above the
plan's estimate and stands in `signoff/pending`; for that reason alone the
design is **not signed off** as planned.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run (`runs/runs.csv`, `runs/signoff.csv`) and the
commit of the layout or RTL it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells (plan) | about 37,000 | 60,358 synthesized | r14, 36dddb8 (open) |
| Synthesized cells (ceiling) | 74,000 | 60,358 | r14, 36dddb8 |
| `LANES` | 1 or 2, nearest 37,000 | 1 (74,927 against 114,860) | r01, 8a16c86 |
| Placed setup slack at ss | -0.60 ns or better | +0.805 ns (ideal clocks) | r02b, af40c18 |
| Setup slack, routed, func, ss | no negative slack | +0.939 ns | r14, 36dddb8 |
| Hold slack, routed, func, ff | no negative slack | +0.040 ns | r14, 36dddb8 |
| Shift mode, setup and hold | no negative slack | +16.634 ns setup at ss, +0.040 ns hold at ff | r14, 36dddb8 |
| Result latency | at most 2,000 cycles | 1,507 cycles | r14, 74bae9a |
| Jacobi loop | at most 21 cycles | 20 cycles | bench assertion, 74bae9a |
| Clock insertion delay, every sink | at most 3.5 ns | 3.328 ns at ss (clk_core) | r13f, 36dddb8 |
| Clock skew, SRAM clock pins included | at most 0.6 ns | 0.545 ns at ss, 0.257 ns at ff | r13f, 36dddb8 |
| Port registers about the mean | within 0.4 ns | -0.169 / +0.356 ns at ss | r13f, 36dddb8 |
| SRAM capture register against its macro | no later | 0.073 ns or more ahead at ss, 0.043 ns at ff | r13f, 36dddb8 |
| Static IR drop | at most 3% per rail | 0.43% (fed at both ends of every met5 strap) | r14, 36dddb8 |
| Utilization at the floorplan | 46% | 45.9% (47.4% placed, 48.0% routed) | r14, 36dddb8 |
| Die | 2:1, long side east-west | 3,601.28 x 1,800.64 um | r14, 36dddb8 |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, 0 antenna and router violations | r14, 36dddb8 |
| Coverage | 90% of lines and branches | 98.97% and 98.11% | r14, 74bae9a |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | r14, 74bae9a |
| ECO: CIR input delay 6.0 ns | no negative slack | +3.135 ns setup at ss | r10f, 2c04604 |
| ECO: adc_out on the north edge, 6.6 ns out | no negative slack | +2.840 ns setup at ss | r10f, 2c04604 |
| ECO: cells added, moved or resized | 400, 1,500 | 0 added, 543 moved or resized (102 resized) | r10f, 2c04604 |

Clock figures come from the project's clock-tree report with the kit's
maximum RC rules at ss and minimum rules at ff. The ECO rows come from the
ECO script's report on its extraction, and the rest of the ECO's figures
from its sign-off in run r10f.

## What is closed and what is open

Closed: the full-size RTL of every unit (frozen at 74bae9a), the interface
and the specification, the reference model and its accuracy study, the
testbench of eleven runs, the `LANES` decision, the constraints of both
modes, the floorplan, power grid, scan (ten chains), clock trees, routing
and GDS, the ECO revision as a script on the routed base database, the
hand-off views, and the project's own checks: the four-state reset check,
the scan shift through every chain, the floorplan check, the hand-off view
check and the clock-tree report. CI passes: the equivalence checker proves
the placed netlist equal to the RTL register by register (run r08).

Open:

- The cell count, 63% above the plan, because the Jacobi solver's unrolled
  CORDIC rotators take most of the cells. The locked ceiling of 74,000
  holds.
- Hold at ff has +0.040 ns on an ADC input register since the clock changes
  of run r13, and its cause was not traced. The SRAM capture lead fell to
  0.073 ns at ss and 0.043 ns at ff.
- Eleven mutant survivors of the two draws are argued to be invisible at
  the ports, by reading, not by proof (runs r05 and r11).
- The hand-off views were not read in a top-level timing run, and the ECO
  revision has no hand-off views of its own.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs `signoff run --only lock,design,bench,coverage,mutants`,
synthesizes and places the design, holds the placed design to the
floorplan and scan targets, runs `signoff run --early` on the placed DEF
and proves the placed netlist equal to the RTL.

`make signoff` rebuilds the base layout and the ECO revision to GDS from a
clean checkout, runs the whole sign-off of both, the project's own checks
of both (`make signoff-own`, `make eco-own`) and writes the hand-off views
(`make handoff`). Other targets: `make unit` (the unit benches), `make
bench` (the top-level testbench in Verilator), `make synth`, `make
floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco`
(the ECO revision on the final base database), `make accuracy` (the
reference model's accuracy study) and `make cases` (regenerates
`tests/cases/`).

## Tools

The project needs the `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. Synthesis, placement and routing, simulation
and equivalence checking use the team's tools, which `tools/README.rst`
names with their versions and the steps that each runs. Beside them the
project uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD (pictures,
clock report), KLayout (GDS merge), Verilator 5, Python 3 with NumPy,
ImageMagick (picture scaling), and the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and sky130_sram_macros).

## Documents

- `doc/spec.rst`: the Jialing-AOA Specification (units, pipeline, memories,
  the Jacobi loop, latency, floorplan and clocking, sizes and margins, RTL
  freeze).
- `doc/interface.rst`: the Jialing-AOA Interface (ports, registers, result
  word, resets, frame rules and collisions).
- `doc/design_review.rst`: the design review record.
- `doc/integration.rst`: the Jialing-AOA Integration Notes (the hand-off
  views, their corners and how they are made).
- `runs/`: the table of runs, the sign-off figures and a record of each run
  that decided something.
