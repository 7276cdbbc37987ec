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

The picture is the routed base block of run R26: the west column of five
SRAMs holds the raw lines B1 to B5, the east column B6 and the white lines
W1 to W4, and the logic fills the spine and the channels between them. The
revision's layout HR28 is in `runs/layout_hr.png`.

A second revision, `rgbw_demosaic_hr`, adds highlight recovery in the same
outline and pins: above a programmable knee each reconstructed channel is
blended toward the plain same-colour average of its window, and a per-frame
counter reports clipped pixels. It is built from the frozen base sources and
the change set in `eco/hr` (`make REVISION=hr ...`), and both revisions are
delivered.

## Targets

The table gives every target against the released layout of each revision
and the run that measured it: R26 for the base (rebuilt byte for byte from a
clean checkout as R27) and HR28 for the revision, each through `signoff run`
in both modes, the project's own checks and `signoff run --release`. Both
release runs printed `SIGNOFF PASS`. The base is signed off. The revision
misses the project's region density budget after three attempts, so it is
released from HR28 but not counted as signed off. The miss stands in
`signoff/pending` with its figures.

| Target | Limit | Base | Revision |
|---|---|---|---|
| Core clock, slow corner, `func` | 8.47 ns, WNS >= 0 | met, +0.096 ns (R26) | met, +0.037 ns (HR28) |
| Register clock | 16.94 ns, `clk` / 2 | timed with the core clock (R26) | timed with the core clock (HR28) |
| Scan shift | 40 ns | met in `shift` at every corner (R26) | met in `shift` at every corner (HR28) |
| Hold, every corner | >= 0 with 0.05 ns uncertainty | met, +0.020 ns at fast (R26) | met, +0.021 ns at fast (HR28) |
| Port budgets | in 3.4 ns, out 4.2 ns, AXI4-Lite 7.6 ns | sign-off `sdc`, `constrained`, `exceptions` pass (R26) | sign-off `sdc`, `constrained`, `exceptions` pass (HR28) |
| Slew, capacitance | library limits | met, worst 287.0 fF against 300 fF (R26) | met, worst 288.9 fF (HR28) |
| Clock insertion | <= 3.0 ns | 2.863 ns (`checks/clock_tree.tcl`, R26) | 2.617 ns (HR28) |
| Clock skew | <= 0.6 ns | 0.422 ns; `axil_clk` mean 0.028 ns before the `clk` mean (R26) | 0.534 ns; `axil_clk` mean 0.011 ns after the `clk` mean (HR28) |
| Clock-pin slew | <= 150 ps at typical | met, 111.9 ps (R26) | met, 135.1 ps (HR28) |
| Outline | 3:2 from 50% at RTL freeze | 2222.40 x 1481.76 um, 3,293,063 um2, utilization 49.78% (R04) | the base's die, core, pins and pin order (sign-off `frozen`, HR28 against R26); utilization 54.33% (HR28) |
| Pins, layers, macros | requirements' edges, Metal1 to Metal5 | floorplan check passes (R26, CI) | floorplan and scan check passes at placement (CI) |
| Region density | <= 65% after repair | met, densest 0.620 at the fence of `u_buffer_b1` (R26) | missed: three regions over, 0.685 in west channel 2, with 63.8% of the free core used (HR28); best attempt one region at 0.675 (HR29) |
| Static IR drop | <= 3% on VDD and VSS | 0.12% VDD, 0.11% VSS (R26) | 0.10% VDD, 0.08% VSS (HR28) |
| Power | -- | 101.9 mW on the sustained workload, typical corner (R26) | 100.0 mW (HR28) |
| Throughput | >= 1.0 pixel per cycle | 1.000 (bench) | 1.000 (bench) |
| Latency | <= 4 lines + 40 cycles | 4 lines + 31 cycles (bench) | 4 lines + 31 cycles (bench) |
| Size | about 30,000 cells (32,400 for the revision), ceiling 60,000 and 64,800 | sign-off `size` passes (R26) | sign-off `size` passes, 48,246 cells (HR28) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 98.1% branches; 28 of 30 and 19 of 20 | 98.3% lines, 96.5% branches; 28 of 30 and 19 of 20 |
| Routing, DRC, LVS, antennas | clean | pass (R26) | pass (HR28) |
| Gate simulation, equivalence, rtl | pass | pass (R26) | pass (HR28) |
| Scan flush, four-state | pass | 8 chains flushed, no unknown control output (R26) | 8 chains of 7,113 flip-flops flushed, no unknown control output (HR28) |

## State

The base figures come from run R26, routed on commit `0dc027e`, and from
its clean rebuild R27 on `99ffd1b`, which gave R26's placed, routed and
final databases byte for byte (SHA-1) and the same figures. The revision's
come from run HR28, built from synthesis to the tree stage on `979ae24` and
`99ffd1b` and routed on `ca03597`. The flow of the current commit equals
`ca03597` in every input of both revisions' stages, and the builds of the
record and release runs hold stamps of the current commit. A CI run on a
clean checkout of `2e127a4` (17 minutes, empty HOME) rebuilt both
revisions from synthesis to placement, and each `3_place.odb` was byte for
byte the one that R26 and HR28 routed. The bench, coverage, mutant and CI
figures come from the current commit.

RTL freeze: the base RTL is frozen at commit `260d5de`. Its synthesized
standard-cell area with scan flip-flops is 764,042 um2, and 50% utilization
at 3:2 gives a die of 2222.40 x 1481.76 um (3,293,063 um2), with a core of
2182.08 x 1436.40 um inside a 20 um ring. The flow fixes that die for both
revisions. No report since has called for a change of the base RTL.

The base is signed off. R26's `make signoff` passed every item of the
sign-off command in both modes and at every corner, and every project check:
the scan flush of all eight chains, the four-state check, clock insertion,
skew and offset, and region density. `signoff run --record` on that layout
wrote the base's rows of `runs/signoff.csv`. R27, `make signoff` on a clean
checkout with an empty build, printed `SIGNOFF PASS rgbw_demosaic: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults`, and its own
checks passed (`runs/r27_clean_rebuild.rst`). `signoff run --release` in the
project's checkout on commit `2e127a4` printed `SIGNOFF PASS rgbw_demosaic:
30 passed; not applicable: frozen, rebuilt, levels, faults`.
`make handoff` built and checked the base's views from R26 (59 checks passed).
`signoff/pending` holds no row of the base.

The revision: the specification (section 8), the interface registers, the
design review of the revision (HR-1 to HR-7), the model, twelve generated
bench runs, the RTL as a change set on the frozen base, its bench, coverage
and mutants, the build and checks of both revisions from one checkout, and
its hand-off views are in place, and CI runs it through placement. The
revision maps its registers to the Q-only flip-flop `sg13g2_dfrbpq_1`, whose
scan twin is 5.4 um2 smaller than the base's, and reads 54.33% of the base's
free core after synthesis (`runs/hr28_register_area.rst`). Its layout HR28
takes the base's pins from the base's pin placement and passes every item
of the sign-off command in both modes and at every corner, including
`frozen` against R26's final layout (pins, pin order, outline), and the
project's scan flush, four-state and clock tree checks. `signoff run
--record` on HR28 passed every other item, failed only on the pending row of
the record that then had nothing to hold, and wrote the revision's rows of
`runs/signoff.csv`. With that row removed, `signoff run --release` in the
project's checkout on commit `2e127a4` printed `SIGNOFF PASS rgbw_demosaic_hr: 31 passed; not
applicable: rebuilt, levels, faults`. `make REVISION=hr handoff` built and
checked its views from HR28 (59 checks passed).

The revision is not signed off, because it misses the project's density
budget of 65% in every region after repair: three regions are over in HR28,
the worst west channel 2 at 0.685, with 63.8% of the free core in use. Outside the fences the cells take
0.648 of the free area, and the tree stage adds about 0.10 to west channel
2, which holds part of the infill window. Three attempts missed it: the
ECO's sizing instead of splits (HR25, 0.716), the Q-only flip-flop (HR28,
0.685), and a repeater spacing of 600 um after the tree (HR29, one region at
0.675, the best figure), which left one clock pin at 179 ps against 150 ps
and was taken back. The row `density_hr` in `signoff/pending` holds the
figures (review case HR-1). The revision adds 9.1% of standard-cell area to
the base, or 14.5% on the base's flip-flop, against the 8% that the
requirement names.

Surviving mutants: three mutants of the base survive, and none can change a
port value while `m_axis_tvalid` is high. The interface leaves `m_axis_tdata`
undefined while `m_axis_tvalid` is low, and only there do they show.
- `rtl/frame_control.sv:416`, `!preload_q` stuck at 1: the term acts only
  when a frame is exactly 23 pixels narrower than the one before, at the end
  of its line 0, and then changes one column of the ratio windows for the
  centres -10 to -6 of line 1, which leave the window before the first valid
  centre.
- `rtl/sram_512x64.sv:20`, the read enable during a write of W2: a write
  then also drives the SRAM output, but every capture at own column 5k+4
  follows a read at 5k+2 with no access between, and the one capture of a
  line without such a read (column -6, after a preload or reset) feeds only
  centres below column 0.
- `rtl/line_buffer.sv:52`, the group position of W4 never reset: after a
  reset the position is restored at the first preload, at the end of line 0,
  so W4 is out of step only in line 0 and in its reads in line 1, both of
  invalid rows, and line 1 rewrites every word that holds a real column.

Known weaknesses: the four-state check simulates the RTL as Yosys
elaborates it, because Icarus cannot elaborate part-selects of indexed
packed arrays; timing-driven placement strings the scan enable through up
to 66 buffers; the routed block before the ECO still reads well below the
estimate after the tree (-1.895 ns in R26's ECO, -0.865 ns in HR28's),
because the longest nets are routed well beyond their Steiner length, and
the ECO closes that gap; the ECO cannot remove a cell in the detailed
router's session, where its incremental route stopped with a segmentation
fault (R25), so late clock padding is removed on a trial global route
before routing instead; the ECO's re-check rounds do not judge antennas,
and HR27 ended with one antenna net over the limit, while HR28 passed; the
router's incremental global route reports `ODB-0269` in some rounds, which
the ECO passes as a warning; the lock check is N/A in clean clones outside
the project's workspace; `make REVISION=hr signoff` exits non-zero while the
revision's density check fails; the GDS files of two runs of the same
database differ in their header, so a rebuild is compared on the
databases.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | Bit-accurate reference model and the generator of the bench cases |
| `tb/` | Self-checking top-level testbench |
| `tests/cases/` | Generated stimulus and expected output of the bench runs of both revisions |
| `eco/hr/` | Change set of the highlight-recovery revision: RTL and bench patches, source and bench lists |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts settings, the project's hooks, the ECO stage and the hand-off views |
| `signoff/` | Sign-off configurations of both revisions, the specification's limits and the pending list |
| `runs/` | Run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off of this
block), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Python 3 with numpy and pytest, and the IHP SG13G2 kit under
`$PDK_ROOT`. `.ci/run` installs the Debian packages that the checks use.

## Commands

The test command is `make ci`: for each revision, the model's checks,
`signoff run --only lock,design,bench,mutants,coverage`, the flow through
global placement, the floorplan and scan check on the placed database, and
`signoff run --early` on it, and the four-state check of the base. `make
place` runs the flow to placement alone, and `make test` the model and bench
checks alone. `make signoff` rebuilds the layout to GDS, runs the sign-off
command in both modes and then the project's own checks (`make own-checks`);
it takes about two hours and runs outside CI. Every target takes
`REVISION=hr` for the revision, for example `make REVISION=hr signoff`. The
revision's `frozen` check starts from the base's final database, which make
writes as DEF under the revision's top name, so the base's `make signoff`
comes first in the same checkout. Flow stages are redone when the
content of their inputs changes (`flow/stages.py`), so a change to a late
hook reruns the flow from that stage. `make finish handoff` writes the
hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by
mode and the pin order) into `build/handoff`, and `make REVISION=hr finish
handoff` those of the revision into `build/handoff/rgbw_demosaic_hr`.
