# ============================================================================
# Makefile
# Physical flow targets of the demosaic block
# ============================================================================

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME is not set; it must point at OpenROAD-flow-scripts/flow)
endif

WORK_HOME    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
RESULTS      := $(WORK_HOME)/results/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT)

# Placement and repair repeat exactly only at a fixed thread count
NUM_CORES    := 8

# abc writes its scratch files under TMPDIR
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place place-check early test ci signoff cts route finish layout-image clean-flow

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates
STAGES = python3 flow/stages.py $(1) --results $(RESULTS) \
         --logs $(WORK_HOME)/logs/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT) \
         --reports $(WORK_HOME)/reports/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT) \
         --stamps $(WORK_HOME)/stamps/$(FLOW_VARIANT)

synth floorplan place cts route finish:
	$(call STAGES,prepare)
	$(ORFS) $@
	$(call STAGES,record)

layout-image: place
	openroad -python -exit flow/layout_image.py $(RESULTS)/3_place.odb build/layout.png 900

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

place-check: place
	$(ORFS) dms-place-check

early: place
	signoff run signoff/rgbw_demosaic.toml --early $(RESULTS)/3_place.odb \
	  -j $(NUM_CORES) --out build/signoff/early

clean-flow:
	$(ORFS) clean_all

# ----------------------------------------------------------------------------
# Model, bench and landing checks
# ----------------------------------------------------------------------------

test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	signoff run signoff/rgbw_demosaic.toml --only lock,design,bench,coverage,mutants \
	  -j $(NUM_CORES) --out build/signoff/function

ci: test check-four-state place-check early

# Full sign-off from a clean checkout: the layout, the sign-off command in
# every mode, then the project's own checks on the same layout
signoff: finish
	@status=0; \
	signoff run signoff/rgbw_demosaic.toml -j $(NUM_CORES) --out build/signoff/rgbw_demosaic || status=1; \
	$(MAKE) --no-print-directory own-checks CLOCK_SPEF_DIR=build/signoff/rgbw_demosaic/parasitics || status=1; \
	exit $$status

include checks/checks.mk
include flow/handoff.mk
