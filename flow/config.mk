# ============================================================================
# config.mk
# Flow settings of the demosaic block
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design description, relative to the project: design.json for the base, or
# a revision's. It gives the top and the sources.
export DMS_DESIGN_JSON ?= design.json

# The flow expands every variable when it lists them, so the reader is a
# plain command and not a function.
DMS_DESIGN_ENTRY := python3 -c 'import json,sys; entry = json.load(open(sys.argv[1]))[sys.argv[2]]; \
                      print(entry if isinstance(entry, str) else " ".join(entry))' $(PROJECT_DIR)/$(DMS_DESIGN_JSON)

DMS_TOP := $(shell $(DMS_DESIGN_ENTRY) top)
ifeq ($(DMS_TOP),)
  $(error $(PROJECT_DIR)/$(DMS_DESIGN_JSON) gives no top)
endif

# Results of every revision sit under the base's nickname
export DESIGN_NAME     = $(DMS_TOP)
export DESIGN_NICKNAME = rgbw_demosaic
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_FILES := $(shell $(DMS_DESIGN_ENTRY) files)
ifeq ($(RTL_FILES),)
  $(error $(PROJECT_DIR)/$(DMS_DESIGN_JSON) lists no sources)
endif

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/flow.sdc
export DMS_FLOW_SDC   = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Line buffer SRAM
# ----------------------------------------------------------------------------

SRAM       := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_KIT   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(abspath $(or $(WORK_HOME),.))/views

export ADDITIONAL_LEFS      = $(SRAM_KIT)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_KIT)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# The kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is the pF, which stops repair_design (RSZ-0169). The flow reads
# run-time copies with the intended 0.064 pF.
$(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_FAST_LIBS) $(ADDITIONAL_TYP_LIBS) &: \
    $(wildcard $(SRAM_KIT)/lib/$(SRAM)_*.lib)
	mkdir -p $(SRAM_VIEWS)
	for view in $(notdir $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_FAST_LIBS) $(ADDITIONAL_TYP_LIBS)); do \
	  sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $(SRAM_KIT)/lib/$$view > $(SRAM_VIEWS)/$$view; \
	  grep -q 'max_capacitance : 0.064' $(SRAM_VIEWS)/$$view || exit 1; \
	done

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis maps against the slow corner, where the period is met.
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8470
export REMOVE_ABC_BUFFERS     = 1

# Every register maps to DMS_FLOP, whose scan twin DMS_SCAN_FLOP is swapped
# in after the floorplan. The other scan cells stay out of repair.
export DMS_FLOP      = sg13g2_dfrbp_1
export DMS_SCAN_FLOP = sg13g2_sdfrbp_1
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 \
                         sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# ----------------------------------------------------------------------------
# Revision synthesis
# ----------------------------------------------------------------------------

# Yosys's ABC takes its wire-load model from the mapped area. The base maps
# to 316,723 um2, inside the 50k band that ends at 317,520 um2. The revision
# fell into the 100k band in the same die, and ABC buffered every net about
# three times (100,607 instances, run HR15). Its synthesis reads a copy of
# the slow library in which that band takes the 50k model, the base's.
ifeq ($(FLOW_VARIANT),hr)
SYNTH_STDCELL := $(SRAM_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FILES = $(SYNTH_STDCELL) $(ADDITIONAL_SLOW_LIBS)

$(SYNTH_STDCELL): $(SRAM_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	mkdir -p $(SRAM_VIEWS)
	sed -e 's/wire_load_from_area (317520, 635040, 100k)/wire_load_from_area (317520, 635040, 50k)/' $< > $@
	grep -q 'wire_load_from_area (317520, 635040, 50k)' $@

# The revision maps its registers to the flip-flop without Q_N, whose scan
# twin takes 63.5 um2 against 68.9. Over about 7,100 registers that saves
# 38,600 um2 (run HR28), less a few inverters where synthesis read Q_N.
export DMS_FLOP      = sg13g2_dfrbpq_1
export DMS_SCAN_FLOP = sg13g2_sdfrbpq_1
export DONT_USE_CELLS := $(filter-out sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1,$(DONT_USE_CELLS)) \
                         sg13g2_dfrbp_1 sg13g2_sdfrbp_1

# The floorplan check holds the placed revision to its plan (specification
# 8.10).
export DMS_PLANNED_UTILIZATION = 0.545
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl

# Die fixed at RTL freeze from 50% utilization of the base netlist (run R04)
export DMS_DIE_SIZE         = 2222.40 1481.76
export DMS_UTILIZATION      = 0.50
export DMS_ASPECT           = 1.5
export DMS_RING_MARGIN      = 20.0
export DMS_HALO_SPINE       = 10.0
export DMS_HALO_PIN_EDGE    = 10.0
export DMS_MIN_CHANNEL      = 80.0
export DMS_REGION_DENSITY   = 0.60

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Wire RC fitted to sign-off extraction, read by every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export PRE_IO_PLACEMENT_TCL         = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL        = $(FLOW_DIR)/place_repair.tcl
export PRE_RESIZE_TCL               = $(FLOW_DIR)/scan_enable_tree.tcl
export DMS_TIE_CELLS                = sg13g2_tiehi sg13g2_tielo

# The resize hook shares the ties and then builds the scan enable as a tree,
# eight sinks to a driver, before repair_design sees it. Timing-driven
# placement strung it through up to 69 buffers, 3.9 ns over the shift
# cycle in sign-off (run R28).
export DMS_SCAN_ENABLE_FANOUT       = 8
export DMS_SCAN_ENABLE_BUFFERS      = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Routability mode inflated the cells by about 60% against the SRAM channels
# and left the spine with hot spots that hold repair could not legalize.
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven placement keeps the buffers of its own repair, which cut
# the resize step's buffers from 3,984 to 251 and the fanout misses from 707
# to 89 (run R11).
export GPL_TIMING_DRIVEN      = 1

# ----------------------------------------------------------------------------
# Revision placement
# ----------------------------------------------------------------------------

# A revision keeps the base's pins: its pin placement sources the base's
# (run HR20 placed them anew, and 186 of 191 moved).
ifeq ($(FLOW_VARIANT),hr)
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/base_pins.tcl
export DMS_BASE_PINS        = $(WORK_HOME)/results/ihp-sg13g2/rgbw_demosaic/base/3_2_place_iop.tcl

# Fences sized for the density that they reach after the tree stage. The
# ties that the resize hook shares are left out, the tree stage adds about
# 40% to a fence (hold cells at the SRAM inputs, clock buffers), and each
# fence keeps the middle of its pin edge at the fitted width. At the base's
# sizing the fences ended near 0.56 while the channels beside them passed
# 0.65 (run HR28).
export DMS_REGION_DENSITY = 0.63
export DMS_REGION_GROWTH  = 0.40
export DMS_REGION_SKIP    = sg13g2_tiehi sg13g2_tielo
export DMS_REGION_FIT     = 1

# Ties shared over 120 um squares, which cut them from 1,420 to 1,206
export DMS_TIE_SQUARE     = 120
endif

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05

# Trunks and taps (distances in um)
export DMS_CLOCK_GATE         = sg13g2_slgcp_1
export DMS_TRUNK_BUFFER       = sg13g2_buf_16
export DMS_TAP_BUFFER         = sg13g2_buf_16
export DMS_TRUNK_PITCH        = 400
export DMS_TRUNK_LANE         = 40
export DMS_TRUNK_FANOUT       = 8
export DMS_TRUNK_NDR          = clock_trunk
export DMS_TRUNK_LAYERS       = Metal4-Metal5
export DMS_CLOCK_WIRE         = 600

# Balance (times in ns)
export DMS_BALANCE_CORNER     = slow
export DMS_BALANCE_WINDOW     = 0.15
export DMS_BALANCE_TOLERANCE  = 0.04
export DMS_BALANCE_PASSES     = 12

# SRAM clock pins ahead of the registers' window (ns). The write data to
# the SRAMs needs less hold padding, and the read path gains the same.
export DMS_SRAM_CLOCK_ADVANCE = 0.15

# Repair of long nets after the tree (um, percent)
export DMS_MAX_WIRE_LENGTH    = 400
export DMS_TREE_SLEW_MARGIN   = 60
export DMS_TREE_CAP_MARGIN    = 60

# CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, and the hook adds
# the nets to build. Only the trunk carries a non-default rule. Left to
# itself the tree builder used sg13g2_buf_16 for all 1,900 of its buffers
# and added 742 dummy loads, 102,000 um2 of clock cells in all (run R08).
# Below the taps it takes the mid-size buffers and no dummy loads.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
                  -distance_between_buffers 300 -repair_clock_nets -apply_ndr none \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Revision clock tree
# ----------------------------------------------------------------------------

# The tree builder gave every level sg13g2_buf_8, 1,668 of them in HR28.
# The leaves take sg13g2_buf_4 here, and the repair after the tree keeps a
# margin of 30% instead of 60% on slew and capacitance. Together they cut
# the area after the tree by about 10,500 um2 (trial HR34). Repeaters 500 um
# apart instead of 400 cut another 10,500 um2, most of it in the channels
# (trial HR37).
ifeq ($(FLOW_VARIANT),hr)
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
                  -distance_between_buffers 300 -repair_clock_nets -apply_ndr none \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export DMS_TREE_SLEW_MARGIN = 30
export DMS_TREE_CAP_MARGIN  = 30
export DMS_MAX_WIRE_LENGTH  = 500
endif

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# The first routed run met setup at global route by the flow's estimate and
# missed it by 1.7 ns at sign-off, on nets whose drivers were left with over
# 1 ns of slew on long wires. Slew and capacitance are therefore overfixed,
# and setup is repaired with a margin, in every repair before detailed routing.
export CAP_MARGIN         = 25
export SLEW_MARGIN        = 25
export SETUP_SLACK_MARGIN = 0.3

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The repair after global routing times the block on global-route
# parasitics, which read about 0.6 ns worse than extraction, and its hold
# buffers piled up at the SRAM and shadow pins until the incremental route
# stopped (GRT-0232, run R04). Timing is repaired after the tree with margin
# and on the routed block by the ECO stage instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Clock padding above late branches, shrunk or removed on a trial global
# route ahead of the stage's own, and the padding buf_2 cells that may go
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route_clock.tcl
export DMS_GRT_PAD_REMOVALS    = 6

# ----------------------------------------------------------------------------
# Routed-block ECO
# ----------------------------------------------------------------------------

# Repair on extracted parasitics at the end of detailed routing, then route
# the touched nets again in the same session. The margins are the sign-off
# limits plus a little. Sign-off's corners scale the nominal extraction's
# capacitance by 1.12 and 0.88 and keep its resistance (run R09).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco_route.tcl
export DMS_ECO              ?= 1
export DMS_ECO_C_SCALE       = 0.12
export DMS_ECO_SLEW_MARGIN   = 10
export DMS_ECO_CAP_MARGIN    = 10
export DMS_ECO_SETUP_MARGIN  = 0.05
export DMS_ECO_HOLD_MARGIN   = 0.02

# Clock window above the median arrival of clk (ns), and the rounds of the
# re-check of slew, capacitance, hold and setup after the ECO's route
export DMS_ECO_CLOCK_WINDOW  = 0.3
export DMS_ECO_CHECK_ROUNDS  = 5
export DMS_ECO_DRIVE_BUFFER  = sg13g2_buf_8

# The re-check reads the slow library's limits less a margin in percent:
# its default slew limit (ns) and each output's own capacitance limit
export DMS_ECO_MAX_SLEW      = 2.5074
export DMS_ECO_CHECK_MARGIN  = 2

# Nets on failing paths above this capacitance (pF) get a drive buffer. At
# 0.12 pF, R22's last miss kept an o21ai_1 and an xor2_1 on 61 and 73 fF
# with 0.9 and 1.0 ns of slew.
export DMS_ECO_DRIVE_CAP     = 0.05

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# Final ECO
# ----------------------------------------------------------------------------

# Sign-off's clock-pin slew limit at typical (ns) and the margin below it
# (percent) at which a leaf is split. Sinks of one leaf within the group
# distance (um) of each other stay on one driver.
export DMS_FINAL_ECO_CLOCK_SLEW     = 0.150
export DMS_FINAL_ECO_MARGIN         = 10
export DMS_FINAL_ECO_GROUP_DISTANCE = 100
export DMS_FINAL_ECO_DIODE          = sg13g2_antennanp
export DMS_FINAL_ECO_ROUNDS         = 3

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: dms-place-check dms-floorplan-check
dms-place-check: dms-floorplan-check
	DMS_MODE=func  $(OPENROAD_CMD) $(FLOW_DIR)/report_place.tcl
	DMS_MODE=shift $(OPENROAD_CMD) $(FLOW_DIR)/report_place.tcl

dms-floorplan-check:
	$(OPENROAD_CMD) -python $(FLOW_DIR)/check_floorplan.py
