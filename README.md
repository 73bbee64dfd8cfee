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

![Placed layout](doc/images/placed.png)

The design is **not signed off**. It is placed, with scan flops and clock
gates, and meets the placement target. Clock trees, routing and the
sign-off run are open.

## Targets and results

The table gives each target of the specification against the latest
measured figure. Figures come from the runs in `runs/runs.csv`, at the
commit named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Standard cells (plan) | about 37,000 | 60,347 | r02a, e63d6ff |
| Synthesized cells (ceiling) | 111,000 (1.5 x 74,000) | 60,347 | r02a, e63d6ff |
| `LANES` | 1 or 2, nearest 37,000 | 1 (74,927 against 114,860) | r01, 8a16c86 |
| Placed setup slack at ss, clk_core | -0.60 ns or better | +0.805 ns (ideal clocks) | r02b, af40c18 |
| Placed setup slack at ss, clk_axi | -0.60 ns or better | +2.58 ns (ideal clocks) | r02b, af40c18 |
| Utilization at the floorplan | 46% | 45.9% | r02b, af40c18 |
| Die | 2:1, long side east-west | 3,601.3 x 1,800.6 um | r02b, af40c18 |
| Jacobi loop | at most 21 cycles | 20 cycles (one lane) | unit bench, e63d6ff |
| Result latency | at most 2,000 cycles | see the bench record | open |
| Setup and hold, routed, ss and ff | no negative slack | not run | open |
| Clock insertion delay | at most 3.5 ns | not built | open |
| Clock skew, SRAM clock pins included | at most 0.6 ns | not built | open |
| Static IR drop | at most 3% per rail | not run | open |
| DRC and LVS | clean | not run | open |

Everything that is not met stands in `signoff/pending` or `tb/pending`
with its figure.

## What is closed and what is open

Closed: the full-size RTL of every unit, the interface and the
specification, the first synthesis count and the `LANES` decision, the
constraints of both modes, the floorplan, power grid, scan flop swap and
placement, the floorplan check and the early sign-off of the constraints
on the placed design.

Open: scan chain stitching, clock trees, routing, GDS and the whole
sign-off in both modes; coverage; the RTL freeze; the cell count, which is
63% above the plan because the Jacobi solver's unrolled CORDIC rotators
take 36,848 cells against a plan of 10,000.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It lints the RTL, runs `signoff run --only lock,design,bench,mutants`,
synthesizes and places the design, holds the placed design to the
floorplan and scan targets, runs `signoff run --early` on the placed DEF
and proves the placed netlist equal to the RTL.

Other targets: `make unit` (the unit benches), `make bench` (the top-level
testbench in Verilator), `make synth`, `make floorplan`, `make place`,
`make accuracy` (the reference model's accuracy study) and `make cases`
(regenerates `tests/cases/`).

## Tools

The project needs the `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. Synthesis, placement and routing, simulation
and equivalence checking use the team's tools, which `tools/README.rst`
names with their versions and the steps that each runs. Beside them the
project uses OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD (pictures),
Verilator 5, Python 3 with NumPy, and the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and sky130_sram_macros).

## Documents

- `doc/spec.rst`: the Jialing-AOA Specification (units, pipeline, memories,
  the Jacobi loop, latency, floorplan and clocking, sizes and margins).
- `doc/interface.rst`: the Jialing-AOA Interface (ports, registers, result
  word, resets, frame rules and collisions).
- `doc/design_review.rst`: the design review record.
- `runs/`: the table of runs and a record of each run that decided
  something.
