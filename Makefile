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

.PHONY: synth floorplan place place-check early test ci signoff cts route finish layout-image clean-flow \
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
	  SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_LIBS="$$libs" SCAN_ENABLE_ODB=$(RESULTS)/6_final.odb \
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
signoff: finish $(FROZEN_DEF)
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
