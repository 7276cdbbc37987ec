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

The picture is the routed base block of run R30: the west column of five
SRAMs holds the raw lines B1 to B5, the east column B6 and the white lines
W1 to W4, and the logic fills the spine and the channels between them. The
revision's layout HR38 is in `runs/layout_hr.png`.

A second revision, `rgbw_demosaic_hr`, adds highlight recovery in the same
outline and pins: above a programmable knee each reconstructed channel is
blended toward the plain same-colour average of its window, and a per-frame
counter reports clipped pixels. It is built from the frozen base sources and
the change set in `eco/hr` (`make REVISION=hr ...`), and both revisions are
delivered.

## Targets

The table gives every target against the released layout of each revision
and the run that measured it: R30 for the base and HR38 for the revision,
each through `signoff run` in both modes, the project's own checks and
`signoff run --release`. Both release runs printed `SIGNOFF PASS`. The
base is signed off. The revision passes every item of the sign-off command and every
project check but one: west channel 2 is 0.009 over the project's region
density budget after routing, so the revision is released from HR38 but not
counted as signed off, and the miss stands in `signoff/pending` with its
figure.

| Target | Limit | Base | Revision |
|---|---|---|---|
| Core clock, slow corner, `func` | 8.47 ns, WNS >= 0 | met, +0.113 ns (R30) | met, +0.053 ns (HR38) |
| Register clock | 16.94 ns, `clk` / 2 | timed with the core clock (R30) | timed with the core clock (HR38) |
| Scan shift and capture | 40 ns, `scan_en` timed from its port | met in `shift` at every corner, setup +22.389 ns, hold +0.020 ns; `scan_en` reaches its last pin 4.42 ns after the port at slow, through at most 15 buffers (R30) | met in `shift` at every corner, setup +20.750 ns, hold +0.021 ns; `scan_en` reaches its last pin 3.48 ns after the port at slow, through at most 11 buffers (HR38) |
| Hold, every corner | >= 0 with 0.05 ns uncertainty | met, +0.020 ns at fast (R30) | met, +0.021 ns at fast (HR38) |
| Port budgets | in 3.4 ns, out 4.2 ns, AXI4-Lite 7.6 ns | sign-off `sdc`, `constrained`, `exceptions` pass (R30) | sign-off `sdc`, `constrained`, `exceptions` pass (HR38) |
| Slew, capacitance | library limits | met, worst 290.9 fF against 300 fF (R30) | met, worst 281 fF (HR38) |
| Clock insertion | <= 3.0 ns | 2.849 ns (`checks/clock_tree.tcl`, R30) | 2.607 ns (HR38) |
| Clock skew | <= 0.6 ns | 0.431 ns; `axil_clk` mean 0.011 ns before the `clk` mean (R30) | 0.429 ns; `axil_clk` mean 0.003 ns after the `clk` mean (HR38) |
| Clock-pin slew | <= 150 ps at typical | met, 110.6 ps (R30) | met, 99.2 ps (HR38) |
| Outline | 3:2 from 50% at RTL freeze | 2222.40 x 1481.76 um, 3,293,063 um2, utilization 49.78% (R04) | the base's die, core, pins and pin order (sign-off `frozen`, HR38 against R30); utilization 54.33% |
| Pins, layers, macros | requirements' edges, Metal1 to Metal5 | floorplan check passes (R30, CI) | floorplan and scan check passes at placement (CI) |
| Region density | <= 65% after repair | met, densest 0.630 at the fence of `u_buffer_b1` (R30) | missed in one region: west channel 2 at 0.659, every other region within 0.646, 62.5% of the free core used (HR38); release 1.0 had three regions over, worst 0.685 (HR28) |
| Static IR drop | <= 3% on VDD and VSS | 0.11% VDD, 0.12% VSS (R30) | 0.10% VDD, 0.08% VSS (HR38) |
| Power | -- | 101.7 mW on the sustained workload, typical corner (R30) | 96.9 mW on its sustained workload (HR38) |
| Throughput | >= 1.0 pixel per cycle | 1.000 (bench) | 1.000 (bench) |
| Latency | <= 4 lines + 40 cycles | 4 lines + 31 cycles (bench) | 4 lines + 31 cycles (bench) |
| Size | about 30,000 cells (32,400 for the revision), ceiling 60,000 and 64,800 | sign-off `size` passes, 50,924 cells synthesized (R30) | sign-off `size` passes, 60,312 cells synthesized, 48,246 without buffers and ties (HR38) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 98.1% branches; 28 of 30 and 19 of 20 | 98.3% lines, 96.5% branches; 28 of 30 and 19 of 20 |
| Routing, DRC, LVS, antennas | clean | pass (R30) | pass (HR38) |
| Gate simulation, equivalence, rtl | pass | pass (R30) | pass (HR38) |
| Scan flush, four-state | pass | 8 chains of 6,435 flip-flops flushed, no unknown control output (R30) | 8 chains of 7,113 flip-flops flushed, no unknown control output (HR38) |

## State

The figures come from the runs of release 1.1: R30 for the base and HR38
for the revision, each built on commit `0ff8924` in a fresh checkout from
placement on, on the synthesis and floorplan of earlier runs with the same
inputs (R29, HR36), and from their record, sign-off and release runs on the
later commits, which change no input of either revision's flow stages. The base's
placement came out equal (SHA-1) in R30, in HR38's build and in CI. During
R30's detailed routing its build lost the global-route stage's files to a
stray stage preparation, and the flow went on from the routed database
(`runs/hr38_release_layout.rst`). CI on a clean checkout of `56f0f98`
(empty HOME) passed in 22 minutes, and its placements of both revisions
were R30's and HR38's byte for byte. The bench, coverage and mutant figures come from the current
commit.

RTL freeze: the base RTL is frozen at commit `260d5de`. Its synthesized
standard-cell area with scan flip-flops is 764,042 um2, and 50% utilization
at 3:2 gives a die of 2222.40 x 1481.76 um (3,293,063 um2), with a core of
2182.08 x 1436.40 um inside a 20 um ring. The flow fixes that die for both
revisions. No report since has called for a change of the base RTL.

Scan enable: sign-off now times `scan_en` from its port in shift mode at
25 MHz, setup and hold at both corners, with a 0 to 10 ns input delay
(integration notes, section 5). On R26, the base of release 1.0, the
enable ran through a string of up to 69 buffers and missed setup by 3.9 ns
(`runs/r28_scan_enable_timing.rst`), so the base's layout changed in that
respect. Both revisions build the enable in their resize hook as a placed
tree, eight sinks to a driver and four levels deep, and the flow times it
at the core clock from the tree stage on, so that repair adds the
repeaters and hold cells that it needs. The table of the integration notes
gives its depth and insertion delay in both layouts. Shift mode now times
the functional paths too, so both configurations declare the two clocks
related.

The base is signed off. `make signoff` for R30 in its own checkout printed
`SIGNOFF PASS rgbw_demosaic: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults` (the lock is N/A outside the project's workspace),
and every project check passed: the scan flush of all eight chains, the
four-state check, clock insertion, skew and offset, and region density.
`signoff run --record` on the checks that give the recorded figures wrote
the base's rows of `runs/signoff.csv`, and `signoff run --release` in the
project's checkout printed `SIGNOFF PASS rgbw_demosaic: 30 passed; not
applicable: frozen, rebuilt, levels, faults`. `make handoff` built and
checked the base's views from R30 (128 checks passed, the shift-mode
Liberty views included). `signoff/pending` holds no row of the base.

The revision: the specification (section 8), the interface registers, the
design review of the revision (HR-1 to HR-7), the model, twelve generated
bench runs, the RTL as a change set on the frozen base, its bench, coverage
and mutants, and the build and checks of both revisions from one checkout
are in place, and CI runs it through placement. The revision maps its
registers to the Q-only flip-flop `sg13g2_dfrbpq_1` and reads 54.33% of the
base's free core after synthesis (`runs/hr28_register_area.rst`). HR38
takes the base's pins from the base's pin placement. `signoff run
--release` on it in the project's checkout printed `SIGNOFF PASS
rgbw_demosaic_hr: 31 passed; not applicable: rebuilt, levels, faults`,
including `frozen` against R30's final layout (pins, pin order and outline,
0 changes). The project's scan flush, four-state and clock tree checks
passed. `signoff run --record` wrote the revision's rows of
`runs/signoff.csv`, and `make REVISION=hr handoff` built and checked its
views from HR38 (128 checks passed).

The revision is not signed off, because west channel 2 reads 0.659 after
routing against the project's budget of 65% in every region. HR38 places
the fences for the density that they reach after the tree stage, shares
ties over 120 um, gives the tree builder `sg13g2_buf_4` leaves and repairs
long nets at 500 um with a 30% margin after the tree. With these, 62.5% of
the free core is used instead of 63.8%, and after the tree stage every
region was within 0.646 (`runs/hr30_density_trials.rst`). The ECO's hold
repair after routing then added 1,862 um2 of delay cells in west channel 2
(`runs/hr38_release_layout.rst`). Earlier attempts reached 0.716 (HR25),
0.685 with three regions over (HR28) and 0.675 (HR29). The row `density_hr`
in `signoff/pending` holds the figure (review case HR-1). `make REVISION=hr
signoff` exits non-zero while the density check fails. The revision adds
14.8% of synthesized area to the base in a hierarchical synthesis of both,
86% of it in the three same-colour averages and the blend, against the 8%
that the requirement names.

## What sign-off does not check in full

The sign-off command prints notes where it checks less than the whole. On
both released layouts they say:

- `rtl` proves all but a few compare points and leaves those to 20,000
  random cycles: 6 of 22,288 in the base (`ratio[11]` of the three ratio units and 3 more) and 7 of 24,310 in the revision (the same three and 4 more) are not proved.
- Both equivalence checks, `rtl` and `equiv`, compare only with `scan_en`
  and `scan_mode` low, and leave the `scan_out` ports out. The chains are
  covered by the project's scan flush instead.
- DRC and LVS treat the SRAMs as black boxes, the kit's own cells.
- Power leaves glitch power out, since the activity comes from a run
  without cell delays.
- The extraction deck is nominal only, and the max and min RC corners are
  its capacitance scaled by 1.12 and 0.88.
- The IR drop is static, with ideal supplies at the 290 feed points of each
  net.
- The router's checker skips some `LEF58_ENCLOSURE` rules of the LEF, and
  nets with a non-default rule are held to the LEF's spacing.
- Crossings are checked for structure only: Gray coding, pulse widths and
  the stability of data are left to the bench.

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
packed arrays; the ECO's hold cells join no fence and can land in a
channel, as in HR38; the enable tree reaches 11 to 15 buffers in series
once repair has added repeaters, against its four levels; the routed block
before the ECO still reads below the estimate after the tree, because the
longest nets are routed beyond their Steiner length, and the ECO closes
that gap; the ECO cannot remove a cell in the detailed router's session,
where its incremental route stopped with a segmentation fault (R25), so
late clock padding is removed on a trial global route before routing
instead; the ECO's re-check rounds do not judge antennas; the router's
incremental global route reports `ODB-0269` in some rounds, which the ECO
passes as a warning; the lock check is N/A in clean clones outside the
project's workspace; the GDS files of two runs of the same database differ
in their header, so a rebuild is compared on the databases; the SRAMs are
not tested through the chains, and their 600 capture flip-flops must be
masked by the tester.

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
it takes about two hours for each revision and runs outside CI. Every target takes
`REVISION=hr` for the revision, for example `make REVISION=hr signoff`. The
revision's `frozen` check starts from the base's final database, which make
writes as DEF under the revision's top name, so the base's `make signoff`
comes first in the same checkout. Flow stages are redone when the
content of their inputs changes (`flow/stages.py`), so a change to a late
hook reruns the flow from that stage. `make finish handoff` writes the
hand-off views (GDS, LEF, Liberty at three corners in functional and in
shift mode, netlist, SPEF, SDC by mode and the pin order) into
`build/handoff`, and `make REVISION=hr finish handoff` those of the revision
into `build/handoff/rgbw_demosaic_hr`. `make scan-enable-report`, which
`make signoff` runs last, gives the scan enable's depth and insertion delay
on the routed layout.
