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

The sign-off command gives **SIGNOFF PASS** on the routed layout in both
modes at every corner (run r07b, layout of commit 5237d91, RTL frozen at
01067b7), but the design is **not signed off**: the project's own
clock-tree report still fails on insertion delay and skew at ss, and the
cell count is far above the plan. Both stand below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run (`runs/runs.csv`, `runs/signoff.csv`) and the
commit of the layout or RTL it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells (plan) | about 37,000 | 60,586 synthesized | r07b, 5237d91 (open) |
| Synthesized cells (ceiling) | 111,000 (1.5 x 74,000) | 60,586 | r07b, 5237d91 |
| `LANES` | 1 or 2, nearest 37,000 | 1 (74,927 against 114,860) | r01, 8a16c86 |
| Placed setup slack at ss | -0.60 ns or better | +0.805 ns (ideal clocks) | r02b, af40c18 |
| Setup slack, routed, func, ss | no negative slack | +0.751 ns | r07b, 5237d91 |
| Hold slack, routed, func, ff | no negative slack | +0.089 ns | r07b, 5237d91 |
| Shift mode, setup and hold | no negative slack | met at every corner | r07b, 5237d91 |
| Result latency | at most 2,000 cycles | 1,507 cycles | r07b, 01067b7 |
| Jacobi loop | at most 21 cycles | 20 cycles | bench assertion, 01067b7 |
| Clock insertion delay, every sink | at most 3.5 ns | 4.061 ns at ss (clk_core) | r07b, 5237d91 (open) |
| Clock skew, SRAM clock pins included | at most 0.6 ns | 0.893 ns at ss, 0.389 at ff | r07b, 5237d91 (open) |
| Port registers about the mean | within 0.4 ns | -0.209 / +0.218 ns at ss | r07b, 5237d91 |
| SRAM capture register against its macro | no later | 0.126 ns or more ahead at ss | r07b, 5237d91 |
| Static IR drop | at most 3% per rail | 0.43% (fed at both ends of every met5 strap) | r07b, 5237d91 |
| Utilization at the floorplan | 46% | 45.9% (47.9% routed) | r07b, 5237d91 |
| Die | 2:1, long side east-west | 3,601.28 x 1,800.64 um | r07b, 5237d91 |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, 0 antenna and router violations | r07b, 5237d91 |
| Coverage | 90% of lines and branches | 98.97% and 97.95% | r07b, 01067b7 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | r07b, 01067b7 |

## What is closed and what is open

Closed: the full-size RTL of every unit (frozen at 01067b7), the interface
and the specification, the reference model and its accuracy study, the
testbench of eleven runs, the `LANES` decision, the constraints of both
modes, the floorplan, power grid, scan (ten chains), clock trees, routing
and GDS, and the project's own checks: the four-state reset check, the
scan shift through every chain, the floorplan check and the clock-tree
report.

Open:

- Clock insertion delay and skew at ss, measured by the clock-tree report
  over every sink with the SRAM clock pins. The SRAM clock pins are hung
  late on purpose, so that no capture register is clocked after its macro,
  and they set both figures.
- The cell count, 64% above the plan, because the Jacobi solver's unrolled
  CORDIC rotators take 36,848 cells against a plan of 10,000.
- The equivalence proof of the placed netlist against the RTL in CI ends
  without an answer within its 30-minute budget, so CI fails at that step.
  Sign-off's own equivalence and RTL checks pass.
- The ECO revision has not been started.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs `signoff run --only lock,design,bench,coverage,mutants`,
synthesizes and places the design, holds the placed design to the
floorplan and scan targets, runs `signoff run --early` on the placed DEF
and proves the placed netlist equal to the RTL.

`make signoff` rebuilds the layout to GDS from a clean checkout, runs the
whole sign-off and then the project's own checks (`make signoff-own`).
Other targets: `make unit` (the unit benches), `make bench` (the top-level
testbench in Verilator), `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make final`, `make accuracy` (the reference
model's accuracy study) and `make cases` (regenerates `tests/cases/`).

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
