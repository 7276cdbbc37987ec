# ============================================================================
# Makefile
# Physical flow targets of the demosaic block
# ============================================================================

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME is not set; it must point at OpenROAD-flow-scripts/flow)
endif

WORK_HOME ?= $(CURDIR)/build/flow

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# The highlight-recovery revision is built from copies of rtl/ and tb/ with
# the change set in eco/hr applied (make hr-sources).
REVISION ?= base

ifeq ($(REVISION),base)
  DESIGN_TOP   := rgbw_demosaic
  DESIGN_JSON  := design.json
  FUNCTION_OUT := build/signoff/function
  EARLY_OUT    := build/signoff/early
  CHECKS_WORK  ?= build/checks
  HANDOFF_DIR  ?= build/handoff
  HANDOFF_WORK ?= $(WORK_HOME)/handoff
  SOURCES      :=
  FINAL_STAGE  := finish
else ifeq ($(REVISION),hr)
  DESIGN_TOP   := rgbw_demosaic_hr
  DESIGN_JSON  := eco/hr/design.json
  FUNCTION_OUT := build/signoff/function_hr
  EARLY_OUT    := build/signoff/early_hr
  CHECKS_WORK  ?= build/checks/rgbw_demosaic_hr
  HANDOFF_DIR  ?= build/handoff/rgbw_demosaic_hr
  HANDOFF_WORK ?= $(WORK_HOME)/handoff_hr
  SOURCES      := hr-sources
  FROZEN_START ?= $(WORK_HOME)/results/ihp-sg13g2/rgbw_demosaic/base/6_final.odb
  FROZEN_DEF   := $(WORK_HOME)/frozen/rgbw_demosaic_hr_start.def
  BASE_PINS    := $(WORK_HOME)/results/ihp-sg13g2/rgbw_demosaic/base/3_2_place_iop.tcl
  BASE_PLACE   := base-place
  FINAL_STAGE  := eco
else
  $(error REVISION is base or hr, not '$(REVISION)')
endif

SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
SIGNOFF_OUT    := build/signoff/$(DESIGN_TOP)
CHECK_TOP      := $(DESIGN_TOP)
CHECK_DESIGN   := $(DESIGN_JSON)
HANDOFF_DESIGN := $(DESIGN_TOP)

FLOW_VARIANT ?= $(REVISION)
RESULTS      := $(WORK_HOME)/results/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT)

# The revision's final layout is its finished layout after the final ECO,
# in a results folder of its own
ifeq ($(FINAL_STAGE),eco)
  FINAL_RESULTS := $(RESULTS)_eco
else
  FINAL_RESULTS := $(RESULTS)
endif
CHECK_RESULTS   := $(FINAL_RESULTS)
HANDOFF_RESULTS := $(FINAL_RESULTS)

# Placement and repair repeat exactly only at a fixed thread count
NUM_CORES    := 8

# abc writes its scratch files under TMPDIR
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       DMS_DESIGN_JSON=$(DESIGN_JSON) \
       WORK_HOME=$(WORK_HOME) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place place-check early test ci signoff cts route finish eco layout-image clean-flow \
        hr-sources base-place scan-enable-report

# ----------------------------------------------------------------------------
# Revision sources
# ----------------------------------------------------------------------------

HR_SOURCES := build/hr/src
HR_STAGING := build/hr/staging
HR_PATCHES := eco/hr/rtl.patch eco/hr/tb.patch

# The patches apply to fresh copies in a staging folder, without fuzz or
# offset. Only files whose content changed are copied on into build/hr/src,
# so that the others keep their dates and the flow keeps its results.
hr-sources:
	python3 eco/hr/make_design.py --check
	rm -rf $(HR_STAGING)
	mkdir -p $(HR_STAGING)
	cp -R rtl tb $(HR_STAGING)/
	@for change in $(HR_PATCHES); do \
	  test -f $$change || { echo "hr-sources: $$change is missing"; exit 1; }; \
	  echo "applying $$change"; \
	  patch -d $(HR_STAGING) -p1 -F0 -N --batch --no-backup-if-mismatch -i $(CURDIR)/$$change \
	    > build/hr/patch.log 2>&1; status=$$?; \
	  cat build/hr/patch.log; \
	  if [ $$status -ne 0 ] || grep -qE '\(offset -?[0-9]+ lines?\)|with fuzz|FAILED|rejects|malformed|garbage|Reversed' build/hr/patch.log; then \
	    echo "hr-sources: $$change does not apply cleanly to rtl/ and tb/"; exit 1; \
	  fi; \
	done
	@if find $(HR_STAGING) -name '*.rej' | grep -q .; then \
	  echo "hr-sources: the patches left rejects in $(HR_STAGING)"; exit 1; \
	fi
	mkdir -p $(HR_SOURCES)
	rsync -rc --delete $(HR_STAGING)/ $(HR_SOURCES)/
	@python3 -c 'import json,os,sys; design = json.load(open(sys.argv[1])); \
	  listed = design["files"] + design["bench"]["files"]; \
	  missing = [name for name in listed if not os.path.isfile(name)]; \
	  sys.exit("hr-sources: the sources miss " + " ".join(missing) if missing else 0)' eco/hr/design.json

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates
STAGES = python3 flow/stages.py $(1) --design $(DESIGN_JSON) --results $(RESULTS) \
         --logs $(WORK_HOME)/logs/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT) \
         --reports $(WORK_HOME)/reports/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT) \
         --stamps $(WORK_HOME)/stamps/$(FLOW_VARIANT) \
         --objects $(WORK_HOME)/objects/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT) \
         $(if $(BASE_PINS),--pins $(BASE_PINS))

# Each stage is stamped as soon as it ends, so that a run stopped later
# keeps the stages that it finished.
synth floorplan place cts route finish: $(SOURCES)
	$(call STAGES,prepare)
	$(ORFS) $@
	$(call STAGES,record)

floorplan: synth
place: floorplan $(BASE_PLACE)
cts: place
route: cts
finish: route

# A revision places its pins where the base's placement put them
base-place:
	$(MAKE) --no-print-directory REVISION=base FLOW_VARIANT=base place

# ----------------------------------------------------------------------------
# Final ECO
# ----------------------------------------------------------------------------

# Antenna nets and clock leaves that the route stage leaves over their
# limits are mended on the finished layout (flow/final_eco.tcl), and the
# flow's final report and GDS are made again from the result. The step is
# redone when the finished layout, the scripts or the flow settings change.
ECO_FOLDERS = RESULTS_DIR=$(abspath $(FINAL_RESULTS)) \
              LOG_DIR=$(WORK_HOME)/logs/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT)_eco \
              REPORTS_DIR=$(WORK_HOME)/reports/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT)_eco \
              OBJECTS_DIR=$(WORK_HOME)/objects/ihp-sg13g2/rgbw_demosaic/$(FLOW_VARIANT)_eco
ECO_INPUTS  = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/final_eco.tcl flow/final_eco_extract.tcl \
              flow/config.mk

ifeq ($(FINAL_STAGE),eco)
eco: finish
	@stamp=$$(cat $(ECO_INPUTS) | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(FINAL_RESULTS)/6_final.gds ] && [ "$$(cat $(FINAL_RESULTS)/final_eco.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "eco: unchanged, kept"; exit 0; \
	fi; \
	set -e; \
	rm -rf $(FINAL_RESULTS); \
	mkdir -p $(FINAL_RESULTS); \
	cp $(RESULTS)/6_final.sdc $(FINAL_RESULTS)/6_1_fill.sdc; \
	cp $(RESULTS)/6_final.sdc $(FINAL_RESULTS)/6_final.sdc; \
	cp $(RESULTS)/scan_chains.txt $(RESULTS)/clock_period.txt $(FINAL_RESULTS)/; \
	$(ORFS) $(ECO_FOLDERS) DMS_FINAL_ECO_INPUT=$(abspath $(RESULTS)/6_final.odb) \
	  RUN_SCRIPT=$(CURDIR)/flow/final_eco.tcl RUN_LOG_NAME_STEM=6_0_final_eco run; \
	test -f $(FINAL_RESULTS)/6_1_fill.odb; \
	$(ORFS) $(ECO_FOLDERS) do-6_report do-gds; \
	echo $$stamp > $(FINAL_RESULTS)/final_eco.stamp
else
eco: finish
	@echo "eco: the base's finished layout is its final layout"
endif

layout-image: place
	openroad -python -exit flow/layout_image.py $(RESULTS)/3_place.odb build/layout.png 900

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

place-check: place
	$(ORFS) dms-place-check

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb \
	  -j $(NUM_CORES) --out $(EARLY_OUT)

# Depth and insertion delay of the scan enable, on the routed layout with
# the parasitics of the last sign-off run
scan-enable-report:
	@mkdir -p $(CHECKS_WORK)
	@for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$$corner*.spef 2>/dev/null | head -n 1); \
	  if [ -z "$$spef" ]; then echo "scan-enable-report: no $$corner SPEF in $(SIGNOFF_OUT)/parasitics"; exit 1; fi; \
	  case $$corner in slow) libs="$(HANDOFF_SLOW_LIBS)";; fast) libs="$(HANDOFF_FAST_LIBS)";; esac; \
	  SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_LIBS="$$libs" SCAN_ENABLE_ODB=$(FINAL_RESULTS)/6_final.odb \
	    SCAN_ENABLE_SPEF=$$spef SCAN_ENABLE_REPORT=$(CHECKS_WORK)/scan_enable_$$corner.rpt \
	    openroad -no_init -no_splash -exit flow/scan_enable_report.tcl > $(CHECKS_WORK)/scan_enable_$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECKS_WORK)/scan_enable_$$corner.log; exit 1; }; \
	  cat $(CHECKS_WORK)/scan_enable_$$corner.rpt; \
	done

clean-flow:
	$(ORFS) clean_all

# ----------------------------------------------------------------------------
# Model, bench and landing checks
# ----------------------------------------------------------------------------

# The interpreter of the model's tests, which need pytest and numpy
PYTHON ?= python3

test: $(SOURCES)
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(NUM_CORES) --out $(FUNCTION_OUT)

# The base's landing checks, then the revision's bench and its flow through
# placement
ifeq ($(REVISION),base)
ci: test check-four-state check-reset-release place-check early
	$(MAKE) --no-print-directory REVISION=hr FLOW_VARIANT=hr test check-reset-release place-check early
else
ci: test check-reset-release place-check early
endif

# Full sign-off from a clean checkout: the layout, the sign-off command in
# every mode, then the project's own checks on the same layout
signoff: $(FINAL_STAGE) $(FROZEN_DEF)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory REVISION=$(REVISION) own-checks CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory REVISION=$(REVISION) scan-enable-report || status=1; \
	exit $$status

# The revision's frozen start: the base's final layout under the
# revision's top name
ifneq ($(FROZEN_DEF),)
$(FROZEN_DEF): $(FROZEN_START) flow/frozen_start.tcl
	mkdir -p $(dir $@)
	FROZEN_ODB=$(FROZEN_START) FROZEN_DEF=$@ FROZEN_TOP=$(DESIGN_TOP) \
	  openroad -no_init -no_splash -exit flow/frozen_start.tcl
endif

include checks/checks.mk
include flow/handoff.mk
