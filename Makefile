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
# The slice's layout and views come first, since the top reads them. The
# slice's sign-off, its project checks and the top's layout then run side by
# side under make -j; the top's sign-off, which reads the slice's report
# (check levels), and the top's project checks follow, and the IR split,
# which reads both reports, comes last. Each step runs even when one before
# it failed, so that one pass gives every check's verdict, and the target
# fails if any step did. A run that gives SIGNOFF OPEN lists its misses in
# signoff/pending.
.PHONY: signoff signoff-slice signoff-top project-checks-slice project-checks-top project-checks-top-layout
signoff:
	@failed=""; \
	for step in "slice-gds slice-views" "signoff-slice project-checks-slice top-gds" \
			"signoff-top project-checks-top-layout" "ir-split"; do \
		$(MAKE) -k $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-slice: slice-gds slice-views
	cd $(ROOT) && $(SIGNOFF) run signoff/wtp_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out build/signoff/wtp_slice

project-checks-slice: slice-clock-slew scan-shift-slice scan-shift-slice-timed mbist-slice-netlist layout-report-slice

signoff-top: top-gds
	cd $(ROOT) && $(SIGNOFF) run signoff/wtp_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out build/signoff/wtp_top

project-checks-top: project-checks-top-layout ir-split

project-checks-top-layout: four-state-netlist top-scan-chains scan-shift-top mbist-top-netlist flat-timing \
    layout-report-top top-clock-slew
