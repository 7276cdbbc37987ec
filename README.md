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

The picture is the routed base block of run R33: the west column of five
SRAMs holds the raw lines B1 to B5, the east column B6 and the white lines
W1 to W4, and the logic fills the spine and the channels between them. The
revision's layout HR50 is in `runs/layout_hr.png`.

A second revision, `rgbw_demosaic_hr`, adds highlight recovery in the same
outline and pins: above a programmable knee each reconstructed channel is
blended toward the plain same-colour average of its window, and a per-frame
counter reports clipped pixels. It is built from the frozen base sources and
the change set in `eco/hr` (`make REVISION=hr ...`), and both revisions are
delivered.

## Targets

The table gives every target against the released layout of each revision
and the run that measured it: R33 for the base, laid out on commit
`85ea174`, and HR50 for the revision, which is HR41's layout from the same
commit after the final ECO of commit `8baba32`. Each went through `make
signoff` or the sign-off command and the project's own checks, `signoff
run --record` and `signoff run --release` in the project's checkout. Both
release runs printed `SIGNOFF PASS`. The base is signed off. The revision
is not signed off in full: it passes every check of the sign-off command,
but west channel 1 is over the project's region density budget, a target
that the command does not measure, and the miss stands in
`signoff/pending` with its figure.

| Target | Limit | Base | Revision |
|---|---|---|---|
| Core clock, slow corner, `func` | 8.47 ns, WNS >= 0 | met, +0.006 ns (R33) | met, +0.048 ns (HR50) |
| Register clock | 16.94 ns, `clk` / 2 | timed with the core clock (R33) | timed with the core clock (HR50) |
| Scan shift and capture | 40 ns, `scan_en` timed from its port | met in `shift` at every corner, setup +21.209 ns, hold +0.020 ns; `scan_en` reaches its last pin 4.57 ns after the port at slow, through at most 17 buffers (R33) | met in `shift` at every corner, setup +21.524 ns, hold +0.021 ns; `scan_en` reaches its last pin 4.05 ns after the port at slow, through at most 14 buffers (HR50) |
| Hold, every corner | >= 0 with 0.05 ns uncertainty | met, +0.020 ns at fast (R33) | met, +0.021 ns at fast (HR50) |
| Port budgets | in 3.4 ns, out 4.2 ns, AXI4-Lite 7.6 ns | sign-off `sdc`, `constrained`, `exceptions` pass (R33) | sign-off `sdc`, `constrained`, `exceptions` pass (HR50) |
| Slew, capacitance | library limits | met, worst 279.7 fF against 300 fF (R33) | met, worst 294 fF against 300 fF (HR50) |
| Clock insertion | <= 3.0 ns | 2.791 ns (`checks/clock_tree.tcl`, R33) | 2.849 ns (HR50) |
| Clock skew | <= 0.6 ns | 0.514 ns; `axil_clk` mean 0.074 ns before the `clk` mean (R33) | 0.560 ns; `axil_clk` mean 0.027 ns before the `clk` mean (HR50) |
| Clock-pin slew | <= 150 ps at typical | met, 104.7 ps (R33) | met, 133.0 ps (HR50) |
| Outline | 3:2 from 50% at RTL freeze | 2222.40 x 1481.76 um, 3,293,063 um2, utilization 49.78% (R04) | the base's die, core, pins and pin order (sign-off `frozen`, HR50 against R33); utilization 62.7% of the free core after routing |
| Pins, layers, macros | requirements' edges, Metal1 to Metal5 | floorplan check passes (R33, CI) | floorplan and scan check passes at placement (CI) |
| Region density | <= 65% after repair | met, densest 0.644 at the fence of `u_buffer_w1` (R33) | missed in one region: west channel 1 at 0.663, every other region within 0.645 (HR50, as in HR41) |
| Static IR drop | <= 3% on VDD and VSS | 0.13% VDD, 0.09% VSS (R33) | 0.09% VDD, 0.08% VSS (HR50) |
| Power | -- | 102.7 mW on the sustained workload, typical corner (R33) | 97.8 mW on its sustained workload (HR50) |
| Throughput | >= 1.0 pixel per cycle | 1.000 (bench) | 1.000 (bench) |
| Latency | <= 4 lines + 40 cycles | 4 lines + 31 cycles (bench) | 4 lines + 31 cycles (bench) |
| Size | about 30,000 cells (32,400 for the revision); sign-off allows 1.5 times, 45,000 and 48,600, buffers and ties aside | sign-off `size` passes, 40,801 cells, 51,076 with buffers and ties (R33) | sign-off `size` passes, 48,199 cells, 60,399 with buffers and ties (HR41 synthesis) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 98.1% branches; 28 of 30 and 19 of 20 | 98.3% lines, 96.5% branches; 28 of 30 and 19 of 20 |
| Routing, DRC, LVS, antennas | clean | pass (R33) | pass (HR50) |
| Gate simulation, equivalence, rtl | pass | pass (R33) | pass (HR50) |
| Scan flush, four-state, reset release | pass | 8 chains of 6,457 flip-flops flushed, no unknown control output, a write at the first ready edge after a release kept (R33) | 8 chains of 7,135 flip-flops flushed, no unknown control output, a write at the first ready edge after a release kept (HR50) |

## State

The figures come from the runs of release 1.3. R33 is the base, laid out
from synthesis on commit `85ea174` in a fresh checkout at eight threads.
HR50 is the revision: HR41's layout from the same commit, in a fresh
checkout at eight threads, and then the final ECO (`make REVISION=hr eco`)
of commit `8baba32` on HR41's finished database, in the project's
checkout. The sign-off, record and release runs ran in the project's
checkout on the later commits, which change no input of either revision's
flow stages or of the final ECO. CI on clean checkouts of `c01d419` and
`9c009fb` (empty HOME) passed in 20 minutes, and its placements of both
revisions were R33's and HR41's byte for byte (SHA-1 `b10426e` and
`d9b979e`). The later commit changes only this paragraph. The bench,
coverage and mutant figures come from the current commit.

Release 1.3 closes the revision's two misses of the sign-off command in
release 1.2 by an ECO on HR41's routed database (`flow/final_eco.tcl`,
`runs/hr42_final_eco.rst`, specification 10):

- Antenna: the scan input `u_buffer_b2.pack[59]/SCD` read 389.7 against
  200 on Metal3, because the router's repair had put its diodes outside the
  fence of the pin's flip-flop. The ECO puts a diode in the fence, 6.4 um
  from the pin, and no net breaks the rule.
- Clock-pin slew: four pins of one leaf of the frame control's gated clock
  read up to 198.1 ps at typical, on 1,100 um of wire from one driver. Each
  far group now has a copy of the driver beside the driver, which drives a
  long wire at the trunk's rule, and a second copy beside the group. The
  worst clock pin of the block reads 133.0 ps, and the far pins arrive
  about 0.1 ns later.

The ECO routes again only the nets that it touches, but the detailed
router, started in a new session, also rewrites the 33 trunk nets. With
their non-default rule it left seven of them open (HR42). The ECO therefore
takes the rule off them while the router works and puts it back after, and
the trunks are then rewritten closed, each within 1.5% of its length
(HR43). Holding them as special wiring failed three ways (HR44 to HR46). A copy beside the driver
alone left 207 ps at its far pin (HR47), a copy beside the group alone
slowed the other branches of its input net and missed setup by 0.107 ns
(HR48), and the two copies without the wider wire brought a neighbour's
driver to 303.2 fF (HR49).

Release 1.2 mended two faults of the RTL in both revisions
(`runs/r33_rtl_repairs.rst`): the ratio units clip a colour-to-W ratio at
the Q1.11 limit (specification 3.2), and every port accepts again from the
fourth edge that samples its reset high, since the synchronous copy of each
reset is the synchronizer's output registered once more (interface 4).
`make check-reset-release` and the flat fields of the cases `borders` and
`hr_corners` fail on the RTL before those repairs.

RTL freeze: the base RTL was frozen at commit `260d5de`. Its synthesized
standard-cell area with scan flip-flops is 764,042 um2, and 50% utilization
at 3:2 gives a die of 2222.40 x 1481.76 um (3,293,063 um2), with a core of
2182.08 x 1436.40 um inside a 20 um ring. The flow fixes that die for both
revisions. Since then only the two repairs above have changed the base RTL.

Scan enable: sign-off times `scan_en` from its port in shift mode at
25 MHz, setup and hold at both corners, with a 0 to 10 ns input delay
(integration notes, section 5). Both revisions build the enable in their
resize hook as a placed tree, eight sinks to a driver and four levels deep,
and the flow times it at the core clock from the tree stage on, so that
repair adds the repeaters and hold cells that it needs. The table of the
integration notes gives its depth and insertion delay in both layouts.
Shift mode also times the functional paths, so both configurations declare
the two clocks related.

Size: sign-off's `size` check holds the synthesized netlist, buffers and
ties aside, to 1.5 times the planned cells of the specification, 30,000 for
the base and 32,400 for the revision. The base synthesizes to 40,801 such cells against 45,000 (51,076 with buffers and ties, R33) and the revision to 48,199 against 48,600 (60,399, HR41), so `size` passes in both, the revision by 0.8%.

The base is signed off. `make signoff` for R33 in the project's checkout
ran every check of the sign-off command, and all passed but `record`,
whose figures in `runs/signoff.csv` were still R30's. `signoff run
--record` then wrote the base's rows, and `signoff run --release` printed
`SIGNOFF PASS rgbw_demosaic: 30 passed; not applicable: frozen, rebuilt, levels, faults`. Every project check passed: the scan flush of all eight
chains, the four-state check, the reset release check, clock insertion,
skew and offset, and region density. `make handoff` built and checked the
base's views from R33 (128 checks passed, the shift-mode Liberty views
included). `signoff/pending` holds no row of the base.

The revision passes the sign-off command but is not signed off, because
its region density check fails. `make signoff` was not run on HR50 as one
target: after the final ECO, `signoff run --record`
wrote the revision's rows of `runs/signoff.csv`, `signoff run --release`
printed `SIGNOFF PASS rgbw_demosaic_hr: 31 passed; not applicable: rebuilt, levels, faults`, and the project's checks ran on the record run's
parasitics (`make REVISION=hr own-checks`). All passed but region density:
the scan flush of all eight chains, the four-state check, the reset
release check and clock insertion, skew and offset. `frozen` passed against R33's final
layout (pins, pin order and outline, 0 changes). `make REVISION=hr handoff` built and checked its views from HR50 (128 checks passed).

One item is open, in `signoff/pending` with its figure: region density.
West channel 1 reads 0.663 after routing against the project's budget of
65%, after about 0.655 at the tree stage, in HR41 and HR50 alike; the final
ECO added two `sg13g2_buf_8` there. HR39, on the RTL before the reset
change, held every region within 0.640, HR38 missed in west channel 2 at
0.659, and HR25 to HR29 missed by more. Downsizing by the resizer's
power recovery, held to the cells inside that channel's box (its fences
included), saved at most about 740 um2 on a copy of HR50, against the
about 1,230 um2 that 0.65 needs, and was not used. The revision adds 14.8% of
synthesized area to the base in a hierarchical synthesis of both (release
1.1), 86% of it in the three same-colour averages and the blend, against
the 8% that the requirement names.

## What sign-off does not check in full

The sign-off command prints notes where it checks less than the whole. On
both released layouts they say:

- `rtl` proves all but a few compare points and leaves those to 20,000
  random cycles: 3 of 22,354 in the base (`plane_product[23]`, `[47]` and
  `[71]` of the solver) and 3 of 24,376 (the same three) in the revision are not proved.
- Both equivalence checks, `rtl` and `equiv`, compare only with `scan_en`
  and `scan_mode` low, and leave the `scan_out` ports out. The chains are
  covered by the project's scan flush instead.
- DRC and LVS treat the SRAMs as black boxes, the kit's own cells. DRC
  leaves out the kit's extra rules and its density rules in a release
  run of over 10,000 cells.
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
channel, as in HR38; the enable tree reaches 14 to 17 buffers in series
once repair has added repeaters, against its four levels; the ECO gives a
net that still fails setup a drive buffer in series with the one of its
round before, which took R31 from -0.83 ns to -2.33 ns over five rounds; the routed block
before the ECO still reads below the estimate after the tree, because the
longest nets are routed beyond their Steiner length, and the ECO closes
that gap; the ECO cannot remove a cell in the detailed router's session,
where its incremental route stopped with a segmentation fault (R25), so
late clock padding is removed on a trial global route before routing
instead; the route stage's ECO does not judge antennas in its re-check
rounds, which left HR41's antenna miss to the final ECO; the final ECO
takes the trunks' non-default rule off while its router works, and the
router then rewrites the trunk wires, within 1.5% of their length, so the
revision's trunks are not those of its route stage; the final ECO mends
only antenna pins and clock-pin slew, and its own report reads slews at
the typical corner alone; the router's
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
| `flow/` | OpenROAD-flow-scripts settings, the project's hooks, the ECO in the route stage, the revision's final ECO and the hand-off views |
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
`signoff run --early` on it, the reset release check of each revision,
and the four-state check of the base. `make
place` runs the flow to placement alone, and `make test` the model and bench
checks alone. `make signoff` rebuilds the layout to GDS, runs the sign-off
command in both modes and then the project's own checks (`make own-checks`);
it takes about two hours for each revision and runs outside CI. For the
revision it runs the final ECO first (`make REVISION=hr eco`, about ten
minutes), whose results in `results/.../hr_eco` the sign-off configuration,
the own checks and the hand-off read. Every target takes
`REVISION=hr` for the revision, for example `make REVISION=hr signoff`. The
revision's `frozen` check starts from the base's final database, which make
writes as DEF under the revision's top name, so the base's `make signoff`
comes first in the same checkout. Flow stages are redone when the
content of their inputs changes (`flow/stages.py`), so a change to a late
hook reruns the flow from that stage. `make finish handoff` writes the
hand-off views (GDS, LEF, Liberty at three corners in functional and in
shift mode, netlist, SPEF, SDC by mode and the pin order) into
`build/handoff`, and `make REVISION=hr eco handoff` those of the revision
into `build/handoff/rgbw_demosaic_hr`. `make scan-enable-report`, which
`make signoff` runs last, gives the scan enable's depth and insertion delay
on the routed layout.
