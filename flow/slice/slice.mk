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
SLICE_FINAL = $(SLICE_BUILD)/final/$(DESIGN_NAME)
SLICE_VIEWS = $(SLICE_BUILD)/views

export FLOW_HOME
export DESIGN_NAME THREADS
export CTS_OPTIONS CLOCK_TREE_HOOK
export $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS) $(REPAIR_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(FILL_SETTINGS) CLOCK_SLEW_TARGET
SLICE_ENV = BUILD_DIR=$(SLICE_BUILD) SDC_FILE=$(SLICE_SDC) NETLIST=$(SLICE_NETLIST)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-global-route slice-route slice-final slice-gds slice-views slice-ci slice-picture slice-final-picture slice-force

slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place: $(SLICE_BUILD)/placed.odb
slice-cts: $(SLICE_BUILD)/clock_tree.odb
slice-global-route: $(SLICE_BUILD)/global_route.odb
slice-route: $(SLICE_BUILD)/routed.odb
slice-final: $(SLICE_FINAL).odb
slice-gds: $(SLICE_FINAL).gds
slice-views: $(SLICE_VIEWS)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/$(DESIGN_NAME)_$(corner).lib)

# Stop after global placement and stitching, for CI
slice-ci: $(SLICE_BUILD)/stitched.odb

# Stamp a stage's inputs by content
# A stamp is rewritten only when the hash of its files' contents, settings
# and tool version changes, so a stage reruns after an edit, and not after a
# touch or in a checkout at another path.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d" " -f1; $(foreach name,$(2),echo '$(name)=$($(name))';) echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "slice: inputs of $(basename $(@F)) changed"; fi
endef

slice-force:

$(SLICE_STAMPS)/synth.sha: slice-force
	$(call stamp,$(SLICE_FILE_LIST) $(SLICE_SOURCES) $(SLICE_SDC) $(SYNTH_SCRIPT),THREADS,$(SYNTH_VERSION))

$(SLICE_STAMPS)/floorplan.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl floorplan.tcl pins.tcl pin_positions.tcl power.tcl) $(SLICE_SDC),$(FLOORPLAN_SETTINGS),$(PNR_VERSION))

$(SLICE_STAMPS)/scan_swap.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl scan_swap.tcl),,$(PNR_VERSION))

$(SLICE_STAMPS)/global_place.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl global_place.tcl pins.tcl pin_positions.tcl report.tcl) $(SLICE_SDC),$(PLACE_SETTINGS) MACRO_HALO,$(PNR_VERSION))

$(SLICE_STAMPS)/scan_stitch.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl scan_stitch.tcl),$(SCAN_SETTINGS),$(PNR_VERSION))

$(SLICE_STAMPS)/repair.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl repair.tcl report.tcl) $(SLICE_SDC),$(REPAIR_SETTINGS),$(PNR_VERSION))

$(SLICE_STAMPS)/detail_place.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl detail_place.tcl report.tcl) $(SLICE_SDC),$(PLACE_SETTINGS),$(PNR_VERSION))

$(SLICE_STAMPS)/clock_tree.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl clock_tree.tcl report.tcl) $(SLICE_SDC) $(CLOCK_TREE_HOOK),$(CTS_SETTINGS) $(REPAIR_SETTINGS) CTS_OPTIONS,$(PNR_VERSION))

$(SLICE_STAMPS)/global_route.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl global_route.tcl report.tcl) $(SLICE_SDC),$(ROUTE_SETTINGS) $(CTS_SETTINGS) $(REPAIR_SETTINGS),$(PNR_VERSION))

$(SLICE_STAMPS)/detail_route.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl detail_route.tcl report.tcl) $(SLICE_SDC),ROUTE_SEED,$(PNR_VERSION))

$(SLICE_STAMPS)/clock_drivers.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl clock_drivers.tcl) $(ROOT)/flow/common/clock_drivers.tcl $(SLICE_SDC),CLOCK_SLEW_TARGET,$(PNR_VERSION))

$(SLICE_STAMPS)/final.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl final.tcl report.tcl) $(SLICE_SDC),$(FILL_SETTINGS),$(PNR_VERSION))

$(SLICE_STAMPS)/stream.sha: slice-force
	$(call stamp,$(SLICE_FLOW)/stream.py $(SLICE_STREAM_INPUTS),,$(shell klayout -v))

$(SLICE_STAMPS)/abstract.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl abstract.tcl abstract_pins.py),,$(PNR_VERSION))

$(SLICE_STAMPS)/timing_view.sha: slice-force
	$(call stamp,$(addprefix $(SLICE_FLOW)/,setup.tcl timing_view.tcl) $(ROOT)/flow/common/linked_arcs.tcl $(SLICE_SDC),,$(PNR_VERSION))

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
	@grep -aE "^(floorplan|power|repair|scan swap|scan stitch|clock tree|abstract|stage|standard_cells|instances|slvt_share|utilization|setup_wns|setup_tns|hold_wns|chain|clock drivers|final)" $(SLICE_BUILD)/logs/$(1).log || true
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

$(SLICE_BUILD)/clock_tree.odb: $(SLICE_BUILD)/placed.odb $(SLICE_STAMPS)/clock_tree.sha
	$(call layout_stage,clock_tree)

$(SLICE_BUILD)/global_route.odb: $(SLICE_BUILD)/clock_tree.odb $(SLICE_STAMPS)/global_route.sha
	$(call layout_stage,global_route)

$(SLICE_BUILD)/routed.odb: $(SLICE_BUILD)/global_route.odb $(SLICE_STAMPS)/detail_route.sha
	$(call layout_stage,detail_route)

$(SLICE_BUILD)/clock_drivers.txt: $(SLICE_BUILD)/routed.odb $(SLICE_STAMPS)/clock_drivers.sha
	$(call layout_stage,clock_drivers)

$(SLICE_FINAL).odb: $(SLICE_BUILD)/routed.odb $(SLICE_BUILD)/clock_drivers.txt $(SLICE_STAMPS)/final.sha
	$(call layout_stage,final)

# Stream the final DEF with the kit's cell layouts
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SLICE_STREAM_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SLICE_STREAM_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SLICE_STREAM_INPUTS = $(PLATFORM_DIR)/KLayout/asap7.lyt $(SLICE_STREAM_LEF) $(SLICE_STREAM_GDS)

$(SLICE_FINAL).gds: $(SLICE_FINAL).odb $(SLICE_STAMPS)/stream.sha
	@echo "slice: stream"
	klayout -zz -rd DESIGN=$(DESIGN_NAME) -rd DEF_FILE=$(SLICE_FINAL).def -rd GDS_FILE=$@ \
		-rd TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd LEF_FILES="$(SLICE_STREAM_LEF)" \
		-rd CELL_GDS="$(SLICE_STREAM_GDS)" -r $(SLICE_FLOW)/stream.py > $(SLICE_BUILD)/logs/stream.log 2>&1 \
		|| { tail -20 $(SLICE_BUILD)/logs/stream.log; exit 1; }
	@grep -a "^stream:" $(SLICE_BUILD)/logs/stream.log

# Write the abstract and a timing view of each corner
$(SLICE_VIEWS)/$(DESIGN_NAME).lef: $(SLICE_FINAL).odb $(SLICE_STAMPS)/abstract.sha
	$(call layout_stage,abstract)
	python3 $(SLICE_FLOW)/abstract_pins.py $@ $(SLICE_FINAL).def $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef >> $(SLICE_BUILD)/logs/abstract.log 2>&1 \
		|| { tail -5 $(SLICE_BUILD)/logs/abstract.log; exit 1; }
	@grep -a "^abstract pins" $(SLICE_BUILD)/logs/abstract.log

$(SLICE_VIEWS)/$(DESIGN_NAME)_%.lib: $(SLICE_FINAL).odb $(SLICE_STAMPS)/timing_view.sha
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "slice: timing view $*"
	cd $(ROOT) && $(SLICE_ENV) VIEW_CORNER=$* $(call place_and_route,$(SLICE_FLOW)/timing_view.tcl) > $(SLICE_BUILD)/logs/timing_view_$*.log 2>&1 \
		|| { tail -20 $(SLICE_BUILD)/logs/timing_view_$*.log; exit 1; }
	@grep -a "^timing view" $(SLICE_BUILD)/logs/timing_view_$*.log

# Check the clock slew at every corner and mode
# The constraints limit the slew on clock paths. Each pin of the clock
# network, buffers and clock gates included, is read in all twelve sessions
# on the final netlist and its extracted wires.
SLICE_CHECK_CORNERS = slow typical fast
SLICE_CHECK_MODES = func shift capture mbist
SLICE_CLOCK_SLEW_LIMIT = 60
SLICE_CLOCK_SLEW_RUNS = $(foreach corner,$(SLICE_CHECK_CORNERS),$(foreach mode,$(SLICE_CHECK_MODES),slice-clock-slew-$(corner)-$(mode)))

.PHONY: slice-clock-slew $(SLICE_CLOCK_SLEW_RUNS)
slice-clock-slew: $(SLICE_CLOCK_SLEW_RUNS)
	@echo "slice: clock slew within $(SLICE_CLOCK_SLEW_LIMIT) ps at every corner and mode"

$(SLICE_CLOCK_SLEW_RUNS): slice-clock-slew-%: $(SLICE_FINAL).odb
	@mkdir -p $(SLICE_BUILD)/checks
	@cd $(ROOT) && CHECK_CORNER=$(word 1,$(subst -, ,$*)) CHECK_MODE=$(word 2,$(subst -, ,$*)) \
		CLOCK_SLEW_LIMIT=$(SLICE_CLOCK_SLEW_LIMIT) NETLIST=$(SLICE_FINAL).v SPEF_FILE=$(SLICE_FINAL).spef SDC_FILE=$(SLICE_SDC) \
		sta -no_splash -exit $(ROOT)/checks/clock_slew.tcl > $(SLICE_BUILD)/checks/clock_slew_$*.log 2>&1; \
		status=$$?; grep -a "clock slew" $(SLICE_BUILD)/checks/clock_slew_$*.log || tail -5 $(SLICE_BUILD)/checks/clock_slew_$*.log; exit $$status

# Draw the placed slice and its estimated congestion
slice-picture: $(SLICE_BUILD)/placed.odb
	cd $(ROOT) && BUILD_DIR=$(SLICE_BUILD) PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen \
		openroad -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1
	@echo "slice: pictures in $(SLICE_BUILD)/reports"

# Draw the routed slice for the documents
slice-final-picture: $(SLICE_FINAL).odb
	cd $(ROOT) && BUILD_DIR=$(SLICE_BUILD) PICTURE_STAGE=final PICTURE_FILE=$(ROOT)/doc/$(DESIGN_NAME).png \
		QT_QPA_PLATFORM=offscreen openroad -exit $(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/logs/final_picture.log 2>&1
	@echo "slice: picture in doc/$(DESIGN_NAME).png"
