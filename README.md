# Guillemot-DMS RGBW Demosaic

`rgbw_demosaic` is the RGBW demosaic block of an automotive camera ISP. It
takes a 12-bit raw stream from a 4x4 RGBW mosaic (white on a checkerboard)
over AXI4-Stream and gives R, G, B and W for every pixel at one pixel per
clock, at 118 MHz in IHP SG13G2. White is infilled along the direction of
least gradient, each missing colour is rebuilt from the ratio of same-colour
and white sums over a 5x5 window, and a per-pixel solver projects the result
onto W = aR + bG + cB. Ten 512x64 SRAMs hold the raw and white lines.
Registers sit behind AXI4-Lite.

![Routed block](runs/layout.png)

The picture is the routed block of run R08: the west column of five SRAMs
holds the raw lines B1 to B5, the east column B6 and the white lines W1 to
W4, and the logic fills the spine and the channels between them.

## Targets

The table gives every target against the latest measured result and the run
that measured it. R08 is the latest routed layout with a full sign-off run
(`make signoff`, both modes). Nothing is signed off yet: R08 misses setup,
electrical and clock items, which stand in `signoff/pending`, and the
project's clock and density checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, `func` | 8.47 ns, WNS >= 0 | -0.507 ns on 44 endpoints | R08 |
| Register clock | 16.94 ns, `clk` / 2 | timed with the core clock, in the same figure | R08 |
| Scan shift | 40 ns | setup met in `shift` at both corners (+21.7 ns) | R08 |
| Hold, every corner | >= 0 with 0.05 ns uncertainty | met, +0.006 ns at the fast corner | R08 |
| Port budgets | in 3.4 ns, out 4.2 ns, AXI4-Lite 7.6 ns | sign-off `sdc`, `constrained` and `exceptions` pass | R08 |
| Slew, capacitance | library limits | 2 pins over in slew, 7 in capacitance | R08 |
| Clock insertion | <= 3.0 ns | 3.005 ns (`checks/clock_tree.tcl`, sign-off SPEF) | R08 |
| Clock skew | <= 0.6 ns | 0.595 ns; `axil_clk` mean 0.125 ns before the `clk` mean | R08 |
| Clock-pin slew | <= 150 ps at typical | 250.9 ps on 5 of 6435 pins | R08 |
| Outline | 3:2 from 50% utilization, fixed at RTL freeze | 2222.40 x 1481.76 um die, utilization 0.498 | R04 |
| Pins, layers, macro orientation | requirements' edges, Metal1 to Metal5 | floorplan check passes | R08 |
| Region density | <= 65% after repair | 0.829 in west channel 2 after routing, five channels over | R08 |
| Static IR drop | <= 3% on VDD and VSS | 0.15% (1.85 mV), fed at the chip's TopMetal2 strap points | R08 |
| Power | -- | 125.8 mW on the sustained workload, 51.3 mW of it in the clock | R08 |
| Throughput | >= 1.0 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | bench |
| Latency | <= 4 lines + 40 cycles | 4 lines + 31 cycles (`bench_latency_over_four_lines`) | bench |
| Size | about 30,000 cells, ceiling 60,000 | 35,158 cells at `WINDOW_COLS` = 5 | R01 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7% lines, 98.1% branches; 29 of 30 and 19 of 20 | R08 |
| Routing, DRC, LVS, antennas | clean | pass | R08 |
| Gate simulation, equivalence to RTL | pass | pass | R08 |
| Scan flush, four-state | pass | 8 chains flushed, no unknown control output | R08 |

## State

The figures come from run R08, built on commit `07c96d1` (from the R07
build folder, whose stages up to the clock tree it shares), and from the
bench and CI runs on the current commit.

RTL freeze: the RTL is frozen at commit `260d5de`. The synthesized
standard-cell area with scan flip-flops is 764,042 um2, and 50% utilization
at 3:2 gives a die of 2222.40 x 1481.76 um (3,293,044 um2), with a core of
2182.08 x 1436.40 um inside a 20 um ring. The flow fixes that die.
A later RTL change needs a reason from a report, a review or a failing test.
The reports since have called for none: the reciprocal stage that missed
setup after the tree was held by a chain of repair buffers (run R05).

Closed: the specification and interface description, the reference model,
the full RTL, the self-checking bench with twelve runs that all pass on the
RTL and on both netlists, coverage and mutants, the constraints of both
modes, the floorplan, pins, scan chains and power grid, the project's clock
trunk with `axil_clk` balanced to the core tree, a routed layout of the
frozen RTL with GDS that passes DRC, LVS, routing, antennas, gate
simulation, equivalence, IR drop, power, the scan flush and the four-state
check, and the hand-off views (`make handoff`).

Open (each in `signoff/pending`): setup by 0.507 ns and a few slew and
capacitance misses after the ECO; clock insertion 5 ps over and clock-pin
slew on five pins;
channel density after routing; the run record `runs/signoff.csv`. The cell
count is above the planned 30,000 (R01), and 0.76 mm2 of cells make the
outline larger than the plan's estimate.

Known weaknesses: three mutants survive (the SRAM read enable during a
write, the reset of one W buffer's group position, and the preload term of
one east-edge flag), and no bench run can see them; the four-state check
simulates the RTL as Yosys elaborates it, because Icarus cannot elaborate
part-selects of indexed packed arrays; the ECO's parasitics are the flow's
extraction scaled by 1.11 and 0.89, an estimate of sign-off's; `make
signoff` fails while any of these misses stands.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | Bit-accurate reference model and the generator of the bench cases |
| `tb/` | Self-checking top-level testbench |
| `tests/cases/` | Generated stimulus and expected output of the twelve bench runs |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts settings, the project's hooks, the ECO stage and the hand-off views |
| `signoff/` | Sign-off configuration and the specification's limits |
| `runs/` | Run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off of this
block), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Python 3 with numpy and pytest, and the IHP SG13G2 kit under
`$PDK_ROOT`. `.ci/run` installs the Debian packages that the checks use.

## Commands

The test command is `make ci`: the model's checks, `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement, the
floorplan and scan check on the placed database, and `signoff run --early` on
it. `make place` runs the flow to placement alone, and `make test` the model
and bench checks alone. `make signoff` rebuilds the layout to GDS, runs the
sign-off command in both modes and then the project's own checks
(`make own-checks`); it takes about two and a half hours and runs outside
CI. Flow stages are redone when the content of their inputs changes
(`flow/stages.py`), so a change to a late hook reruns the flow from that
stage. `make finish handoff` writes the hand-off views (GDS, LEF, Liberty
at three corners, netlist, SPEF, SDC by mode and the pin order) into
`build/handoff`.
