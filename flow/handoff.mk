# ============================================================================
# handoff.mk
# Views of the routed block for chip integration
# ============================================================================

# Included by the top Makefile after RESULTS and WORK_HOME are set
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_PROJECT := $(patsubst %/,%,$(dir $(HANDOFF_FLOW)))

HANDOFF_DESIGN  ?= rgbw_demosaic
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= $(WORK_HOME)/handoff
HANDOFF_THREADS ?= 4

HANDOFF_VIEW    = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES   = func shift

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

HANDOFF_KIT  = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM = $(WORK_HOME)/views/RM_IHPSG13_1P_512x64_c2_bm_bist

HANDOFF_SLOW_LIBS = $(HANDOFF_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_FAST_LIBS = $(HANDOFF_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF_SRAM)_fast_1p32V_m55C.lib
HANDOFF_TYP_LIBS  = $(HANDOFF_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(HANDOFF_SRAM)_typ_1p20V_25C.lib

# The extraction rules are nominal. C is scaled up by this factor for the
# slow corner and down by it for the fast corner (+12% and -12%), and R is
# kept, as sign-off's corner extraction does (run R09). Typical stays
# nominal.
HANDOFF_C_SCALE = 0.12

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

HANDOFF_ENV = HANDOFF_ODB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) \
              HANDOFF_VIEW=$(abspath $(HANDOFF_VIEW)) \
              HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
              HANDOFF_RCX_RULES=$(HANDOFF_KIT)/rcx_patterns.rules \
              HANDOFF_C_SCALE=$(HANDOFF_C_SCALE) \
              HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
              HANDOFF_SLOW_LIBS="$(HANDOFF_SLOW_LIBS)" \
              HANDOFF_FAST_LIBS="$(HANDOFF_FAST_LIBS)" \
              HANDOFF_TYP_LIBS="$(HANDOFF_TYP_LIBS)"

# One openroad session: script, log name, further settings. When it fails,
# the end of its log is shown and the target is removed, so that a
# grouped rule runs again.
HANDOFF_RUN = mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) && \
              $(HANDOFF_ENV) $(3) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
                $(HANDOFF_FLOW)/$(1) > $(HANDOFF_WORK)/$(2).log 2>&1 \
              || { tail -n 30 $(HANDOFF_WORK)/$(2).log; rm -f $@; exit 1; }

HANDOFF_FILES = $(addprefix $(HANDOFF_VIEW),.gds .lef .v .pins \
                  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_shift_%.lib) \
                  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

# The model script names its library and cell after the base. A revision's
# model takes the block's own name, as its LEF and netlist do.
HANDOFF_MODEL_NAME = sed -i -e '1s/^library (rgbw_demosaic_/library ($(HANDOFF_DESIGN)_/' \
                       -e 's/^  cell ("rgbw_demosaic") {/  cell ("$(HANDOFF_DESIGN)") {/' $@ && \
                     grep -q '^  cell ("$(HANDOFF_DESIGN)") {' $@ \
                     || { echo "$@ holds no cell $(HANDOFF_DESIGN)"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST
	python3 $(HANDOFF_PROJECT)/checks/handoff_check.py $(HANDOFF_DIR) --c-scale $(HANDOFF_C_SCALE) \
	  --design $(HANDOFF_DESIGN)

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST

$(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.v:
	@echo "$@ is missing: the hand-off needs the final layout (make REVISION=$(REVISION) $(or $(FINAL_STAGE),finish))"; exit 1

$(HANDOFF_VIEW).gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW).pins $(HANDOFF_CORNERS:%=$(HANDOFF_VIEW)_%.spef) &: \
    $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_FLOW)/handoff.tcl
	$(call HANDOFF_RUN,handoff.tcl,layout)

$(HANDOFF_VIEW)_%.sdc: $(HANDOFF_PROJECT)/constraints/%.sdc $(HANDOFF_CORNERS:%=$(HANDOFF_VIEW)_%.spef) \
    $(HANDOFF_SLOW_LIBS) $(HANDOFF_FAST_LIBS) $(HANDOFF_TYP_LIBS) $(HANDOFF_FLOW)/handoff_sdc.tcl
	$(call HANDOFF_RUN,handoff_sdc.tcl,sdc_$*,HANDOFF_MODE=$* HANDOFF_SDC=$<)

# The timing models are written in functional mode from a copy of func.sdc
# without driving cells, because the model would count the clock driver
# into every arc.
$(HANDOFF_WORK)/func_model.sdc: $(HANDOFF_PROJECT)/constraints/func.sdc
	mkdir -p $(HANDOFF_WORK)
	sed '/^ *set_driving_cell /d' $< > $@

$(HANDOFF_VIEW)_%.lib: $(HANDOFF_VIEW)_%.spef $(HANDOFF_WORK)/func_model.sdc \
    $(HANDOFF_SLOW_LIBS) $(HANDOFF_FAST_LIBS) $(HANDOFF_TYP_LIBS) $(HANDOFF_FLOW)/handoff_model.tcl
	$(call HANDOFF_RUN,handoff_model.tcl,model_$*,HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc)
	$(HANDOFF_MODEL_NAME)

# Shift-mode models give the scan ports' arcs at the tester clock, for
# timing the chains at the chip level. scan_en is free in this mode.
$(HANDOFF_WORK)/shift_model.sdc: $(HANDOFF_PROJECT)/constraints/shift.sdc
	mkdir -p $(HANDOFF_WORK)
	sed '/^ *set_driving_cell /d' $< > $@

$(HANDOFF_VIEW)_shift_%.lib: $(HANDOFF_VIEW)_%.spef $(HANDOFF_WORK)/shift_model.sdc \
    $(HANDOFF_SLOW_LIBS) $(HANDOFF_FAST_LIBS) $(HANDOFF_TYP_LIBS) $(HANDOFF_FLOW)/handoff_model.tcl
	$(call HANDOFF_RUN,handoff_model.tcl,model_shift_$*,HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_WORK)/shift_model.sdc)
	$(HANDOFF_MODEL_NAME)
