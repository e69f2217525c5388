# Slice build

SLICE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ROOT ?= $(abspath $(dir $(SLICE_MAKEFILE))/../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/slice/config.mk

SLICE_FLOW = $(ROOT)/flow/slice
SLICE_BUILD ?= $(ROOT)/build/wtp_slice
SLICE_SDC = $(ROOT)/flow/constraints/wtp_slice.sdc
SLICE_FILE_LIST ?= $(ROOT)/rtl/slice/files.txt
SLICE_SOURCES = $(addprefix $(ROOT)/,$(shell grep -v '^\s*\#' $(SLICE_FILE_LIST) 2>/dev/null))
SLICE_NETLIST = $(SLICE_BUILD)/synth/$(DESIGN_NAME).v
SLICE_STAMPS = $(SLICE_BUILD)/stamps

export FLOW_HOME
export DESIGN_NAME THREADS
export $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS) $(REPAIR_SETTINGS)
SLICE_ENV = BUILD_DIR=$(SLICE_BUILD) SDC_FILE=$(SLICE_SDC) NETLIST=$(SLICE_NETLIST)

.PHONY: slice-synth slice-floorplan slice-place slice-ci slice-picture slice-force

slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place: $(SLICE_BUILD)/placed.odb

# Stop after global placement and stitching, for CI
slice-ci: $(SLICE_BUILD)/stitched.odb

# Stamp a stage's inputs by content
# A stamp is rewritten only when the hash of its files, settings and tool
# version changes, so a stage reruns after an edit and not after a touch.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "slice: inputs of $(basename $(@F)) changed"; fi
endef

slice-force:

$(SLICE_STAMPS)/synth.sha: slice-force
	$(call stamp,$(SLICE_FILE_LIST) $(SLICE_SOURCES) $(SLICE_SDC) $(SYNTH_SCRIPT),THREADS,$(SYNTH_VERSION))

$(SLICE_STAMPS)/floorplan.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl floorplan.tcl pins.tcl power.tcl) $(SLICE_SDC),$(FLOORPLAN_SETTINGS),$(PNR_VERSION))

$(SLICE_STAMPS)/scan_swap.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl scan_swap.tcl),,$(PNR_VERSION))

$(SLICE_STAMPS)/global_place.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl global_place.tcl pins.tcl report.tcl) $(SLICE_SDC),$(PLACE_SETTINGS) MACRO_HALO,$(PNR_VERSION))

$(SLICE_STAMPS)/scan_stitch.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl scan_stitch.tcl),$(SCAN_SETTINGS),$(PNR_VERSION))

$(SLICE_STAMPS)/repair.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl repair.tcl report.tcl) $(SLICE_SDC),$(REPAIR_SETTINGS),$(PNR_VERSION))

$(SLICE_STAMPS)/detail_place.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl detail_place.tcl report.tcl) $(SLICE_SDC),$(PLACE_SETTINGS),$(PNR_VERSION))

# Synthesize the slice with scan left to layout
$(SLICE_NETLIST): $(SLICE_STAMPS)/synth.sha
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "slice: synthesis"
	cd $(ROOT) && $(call synthesize,$(DESIGN_NAME),$(SLICE_FILE_LIST),$(SLICE_SDC),$(SLICE_BUILD)/synth,$(THREADS),) > $(SLICE_BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(SLICE_BUILD)/logs/synth.log; exit 1; }
	@grep -a "^synth:" $(SLICE_BUILD)/logs/synth.log

# Run one layout stage from the database of the stage before
define layout_stage
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "slice: $(1)"
	cd $(ROOT) && $(SLICE_ENV) $(call place_and_route,$(SLICE_FLOW)/$(1).tcl) > $(SLICE_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(SLICE_BUILD)/logs/$(1).log; exit 1; }
	@grep -aE "^(floorplan|power|scan swap|scan stitch|stage|standard_cells|instances|slvt_share|utilization|setup_wns|setup_tns|hold_wns|chain)" $(SLICE_BUILD)/logs/$(1).log || true
endef

$(SLICE_BUILD)/floorplan.odb: $(SLICE_NETLIST) $(SLICE_STAMPS)/floorplan.sha
	$(call layout_stage,floorplan)

$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/floorplan.odb $(SLICE_STAMPS)/scan_swap.sha
	$(call layout_stage,scan_swap)

$(SLICE_BUILD)/global_place.odb: $(SLICE_BUILD)/scan.odb $(SLICE_STAMPS)/global_place.sha
	$(call layout_stage,global_place)

$(SLICE_BUILD)/stitched.odb: $(SLICE_BUILD)/global_place.odb $(SLICE_STAMPS)/scan_stitch.sha
	$(call layout_stage,scan_stitch)

$(SLICE_BUILD)/repaired.odb: $(SLICE_BUILD)/stitched.odb $(SLICE_STAMPS)/repair.sha
	$(call layout_stage,repair)

$(SLICE_BUILD)/placed.odb: $(SLICE_BUILD)/repaired.odb $(SLICE_STAMPS)/detail_place.sha
	$(call layout_stage,detail_place)

# Draw the placed slice and its estimated congestion
slice-picture: $(SLICE_BUILD)/placed.odb
	cd $(ROOT) && BUILD_DIR=$(SLICE_BUILD) PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen \
		openroad -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1
	@echo "slice: pictures in $(SLICE_BUILD)/reports"
