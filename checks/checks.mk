# ============================================================================
# checks.mk
# Project checks beside sign-off
# ============================================================================

CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

RESULTS       ?= build/flow/results/ihp-sg13g2/rgbw_demosaic/base
CHECK_RESULTS ?= $(RESULTS)
CHECKS_WORK  ?= build/checks
CHECK_TOP    ?= rgbw_demosaic
CHECK_DESIGN ?= design.json

# Optional inputs: the netlist and SPEF folder of a signoff run, another
# database for the clock check, and the RTL front end of the X check.
# Icarus cannot elaborate part-selects of indexed packed arrays in the RTL,
# so by default it simulates the RTL as Yosys elaborates it.
SCAN_NETLIST        ?=
CLOCK_ODB           ?=
CLOCK_SPEF_DIR      ?=
FOUR_STATE_FRONTEND ?= yosys

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

CHECK_SCAN = python3 $(CHECKS_DIR)/scan_shift.py --results $(CHECK_RESULTS) --work $(CHECKS_WORK)/scan_shift \
             --top $(CHECK_TOP) $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

CHECK_FOUR_STATE = python3 $(CHECKS_DIR)/four_state.py --work $(CHECKS_WORK)/four_state \
                   --frontend $(FOUR_STATE_FRONTEND) --top $(CHECK_TOP) --design $(CHECK_DESIGN)

CHECK_RESET_RELEASE = python3 $(CHECKS_DIR)/reset_release.py --work $(CHECKS_WORK)/reset_release \
                      --top $(CHECK_TOP) --design $(CHECK_DESIGN)

CHECK_CLOCKS = RESULTS=$(abspath $(CHECK_RESULTS)) CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
               CLOCK_WORK=$(abspath $(CHECKS_WORK))/clock_tree \
               openroad -no_init -no_splash -exit $(CHECKS_DIR)/clock_tree.tcl

CHECK_DENSITY = openroad -python -no_init -no_splash $(CHECKS_DIR)/density.py --results $(CHECK_RESULTS) \
                --work $(CHECKS_WORK)/density

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: own-checks check-scan check-four-state check-reset-release check-clocks check-density

check-scan:
	$(CHECK_SCAN)

check-four-state:
	$(CHECK_FOUR_STATE)

check-reset-release:
	$(CHECK_RESET_RELEASE)

check-clocks:
	$(CHECK_CLOCKS)

check-density:
	$(CHECK_DENSITY)

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	$(CHECK_SCAN) || failed="$$failed scan"; \
	$(CHECK_FOUR_STATE) || failed="$$failed four-state"; \
	$(CHECK_RESET_RELEASE) || failed="$$failed reset-release"; \
	$(CHECK_CLOCKS) || failed="$$failed clocks"; \
	$(CHECK_DENSITY) || failed="$$failed density"; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi
