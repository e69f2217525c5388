# IKARIA-WTP build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# Extra options of the whole sign-off runs, such as --record
SIGNOFF_OPTIONS ?=
CHECK_BUILD = $(ROOT)/build/checks

include $(ROOT)/flow/slice/slice.mk
include $(ROOT)/tools/equiv.mk
-include $(ROOT)/flow/top/top.mk
-include $(ROOT)/model/murphi/model.mk
include $(ROOT)/checks/checks.mk
include $(ROOT)/tests/mutant_proof/mutant_proof.mk
include $(ROOT)/handoff.mk

.PHONY: all test test-slice test-top ci

all: slice-place

# Run the lock, design, bench, mutant and coverage checks of both levels
test: test-slice test-top

test-slice:
	cd $(ROOT) && $(SIGNOFF) run signoff/wtp_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CHECK_BUILD)/wtp_slice.function

test-top:
	cd $(ROOT) && $(SIGNOFF) run signoff/wtp_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CHECK_BUILD)/wtp_top.function

# Hold each level's constraints to the limits before routing
EARLY_SLICE_LAYOUT ?= build/wtp_slice/stitched.def
EARLY_TOP_LAYOUT ?= build/wtp_top/synth/wtp_top.v

.PHONY: early-slice early-top
early-slice:
	cd $(ROOT) && $(SIGNOFF) run signoff/wtp_slice.toml -j $(SIGNOFF_CORES) --early $(EARLY_SLICE_LAYOUT) --out $(CHECK_BUILD)/wtp_slice.early

early-top:
	cd $(ROOT) && $(SIGNOFF) run signoff/wtp_top.toml -j $(SIGNOFF_CORES) --early $(EARLY_TOP_LAYOUT) --out $(CHECK_BUILD)/wtp_top.early

# Rebuild every level to GDS and sign it off
# The slice runs first, since the top reads its views and its sign-off
# report. Each step stops the target on failure; run make -k signoff to see
# every check's verdict in one pass. A run that gives SIGNOFF OPEN lists its
# misses in signoff/pending. Within make signoff the top's sign-off waits for
# the slice's, whose report it reads, and the IR split for both, so that
# make -j runs the project's checks and the top's layout beside them.
.PHONY: signoff signoff-slice signoff-top project-checks-slice project-checks-top
signoff: signoff-slice project-checks-slice signoff-top project-checks-top

signoff_order = $(if $(filter signoff,$(MAKECMDGOALS)),$(1))

signoff-slice: slice-gds slice-views
	cd $(ROOT) && $(SIGNOFF) run signoff/wtp_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out build/signoff/wtp_slice

project-checks-slice: slice-clock-slew scan-shift-slice scan-shift-slice-timed mbist-slice-netlist layout-report-slice

signoff-top: top-gds $(call signoff_order,signoff-slice)
	cd $(ROOT) && $(SIGNOFF) run signoff/wtp_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out build/signoff/wtp_top

ir-split: $(call signoff_order,signoff-slice signoff-top)

project-checks-top: four-state-netlist top-scan-chains scan-shift-top mbist-top-netlist flat-timing \
    layout-report-top top-clock-slew ir-split
