# Top build

TOP_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ROOT ?= $(abspath $(dir $(TOP_MAKEFILE))/../..)
ifndef place_and_route
include $(ROOT)/tools/tools.mk
endif
include $(ROOT)/flow/top/config.mk

TOP_FLOW = $(ROOT)/flow/top
TOP_BUILD ?= $(ROOT)/build/wtp_top
TOP_SDC = $(ROOT)/flow/constraints/wtp_top.sdc
TOP_FILE_LIST = $(ROOT)/rtl/top/files.txt
TOP_SOURCES = $(addprefix $(ROOT)/,$(shell grep -v '^\s*\#' $(TOP_FILE_LIST) 2>/dev/null))
TOP_NETLIST = $(TOP_BUILD)/synth/wtp_top.v
TOP_STAMPS = $(TOP_BUILD)/stamps

# Slice seen from the top
# Synthesis reads the slice's ports and leaves it a black box. Layout reads
# the slice's abstract, its slow timing view and, from the clock tree on, its
# fast one; the stream takes in the slice's own GDS.
TOP_SLICE_PORTS = rtl/slice/wtp_slice_pkg.sv rtl/slice/wtp_slice.sv
SLICE_VIEWS ?= $(ROOT)/build/wtp_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/wtp_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/wtp_slice_slow.lib
SLICE_FAST_LIB = $(SLICE_VIEWS)/wtp_slice_fast.lib
SLICE_GDS ?= $(ROOT)/build/wtp_slice/final/wtp_slice.gds
TOP_FINAL = $(TOP_BUILD)/final/wtp_top

# OpenROAD extracts the routed top for its repair and final report, as
# sign-off does (extract.tcl)
OPENROAD_EXE ?= openroad
OPENROAD_VERSION := $(shell $(OPENROAD_EXE) -version 2>/dev/null)

TOP_SETTINGS = $(sort TOP_THREADS $(TOP_FLOORPLAN_SETTINGS) $(TOP_SCAN_SETTINGS) $(TOP_PLACE_SETTINGS) $(TOP_REPAIR_VARIABLES) $(TOP_HOLD_SETTINGS) \
    $(TOP_CTS_SETTINGS) TOP_CTS_OPTIONS $(TOP_ROUTE_SETTINGS) TOP_ECO_HOLD_MARGIN TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_OPTIONS TOP_ECO_HOLD_CELLS TOP_ECO_SLEW_TARGET TOP_ECO_SLEW_ROUNDS TOP_ECO_SKEW_STEPS TOP_ECO_SKEW_STEP TOP_CLOCK_SLEW_TARGET TOP_CLOCK_UPSIZE_TARGET TOP_ECO_GIVEBACK_SETUP TOP_ECO_GIVEBACK_HOLD TOP_LOCKUP_TOLERANCE $(TOP_FILL_SETTINGS))
TOP_REPAIR_HOOK = $(ROOT)/tools/repair_settings.tcl
TOP_ROUTE_HOOK = $(ROOT)/tools/route_settings.tcl
TOP_ENV = FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) NETLIST=$(TOP_NETLIST) \
    SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_VIEWS=$(SLICE_VIEWS) TOP_REPAIR_HOOK=$(TOP_REPAIR_HOOK) TOP_ROUTE_HOOK=$(TOP_ROUTE_HOOK) $(foreach name,$(TOP_SETTINGS),$(name)='$($(name))')

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-final top-gds top-ci top-picture top-final-picture top-port-slack top-force

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/clock_shift_hold.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/routed.odb
top-final: $(TOP_FINAL).odb
top-gds: $(TOP_FINAL).gds

# Stop after global placement and stitching, for CI
top-ci: $(TOP_BUILD)/stitched.odb

# Stamp a stage's inputs by content
# A stamp is rewritten only when the hash of its files, settings and tool
# version changes, so a stage reruns after an edit and not after a touch.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: inputs of $(basename $(@F)) changed"; fi
endef

top-force:

$(TOP_STAMPS)/synth.sha: top-force
	$(call top_stamp,$(TOP_FILE_LIST) $(TOP_SOURCES) $(addprefix $(ROOT)/,$(TOP_SLICE_PORTS)) $(TOP_SDC) $(SYNTH_SCRIPT),TOP_THREADS,$(SYNTH_VERSION))

$(TOP_STAMPS)/floorplan.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl floorplan.tcl place_slices.tcl channel_rows.tcl power_grid.tcl) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB),$(TOP_FLOORPLAN_SETTINGS) TOP_DONT_USE_CELLS,$(PNR_VERSION))

$(TOP_STAMPS)/scan_swap.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl scan_swap.tcl),,$(PNR_VERSION))

$(TOP_STAMPS)/global_place.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl global_place.tcl pins.tcl report.tcl) $(TOP_SDC),$(TOP_PLACE_SETTINGS),$(PNR_VERSION))

$(TOP_STAMPS)/scan_stitch.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl scan_stitch.tcl),$(TOP_SCAN_SETTINGS),$(PNR_VERSION))

$(TOP_STAMPS)/repair.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl repair.tcl report.tcl) $(TOP_SDC) $(TOP_REPAIR_HOOK),$(TOP_REPAIR_VARIABLES),$(PNR_VERSION))

$(TOP_STAMPS)/shift_hold.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl shift_hold.tcl) $(TOP_SDC),$(TOP_HOLD_SETTINGS),$(PNR_VERSION))

$(TOP_STAMPS)/detail_place.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl detail_place.tcl report.tcl) $(TOP_SDC),$(TOP_PLACE_SETTINGS),$(PNR_VERSION))

$(TOP_STAMPS)/clock_tree.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl clock_tree.tcl clock_trunk.tcl clock_arrival.tcl clock_balance.tcl scan_reorder.tcl report.tcl) $(TOP_SDC) $(SLICE_LIB) $(SLICE_FAST_LIB) $(TOP_REPAIR_HOOK),$(TOP_CTS_SETTINGS) TOP_CTS_OPTIONS $(TOP_REPAIR_VARIABLES),$(PNR_VERSION))

$(TOP_STAMPS)/clock_shift_hold.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl clock_shift_hold.tcl) $(TOP_SDC),$(TOP_CTS_SETTINGS) TOP_DONT_USE_CELLS,$(PNR_VERSION))

$(TOP_STAMPS)/global_route.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl global_route.tcl clock_arrival.tcl clock_balance.tcl report.tcl) $(TOP_SDC) $(SLICE_LIB) $(SLICE_FAST_LIB) $(TOP_REPAIR_HOOK) $(TOP_ROUTE_HOOK),$(TOP_ROUTE_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_REPAIR_VARIABLES),$(PNR_VERSION))

$(TOP_STAMPS)/detail_route.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl detail_route.tcl clipped_straps.tcl side_pins.tcl report.tcl) $(TOP_SDC) $(TOP_ROUTE_HOOK),TOP_ROUTE_SEED,$(PNR_VERSION))

$(TOP_STAMPS)/clock_drivers.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl clock_drivers.tcl extract.tcl) $(ROOT)/flow/common/cut_resistance.tcl $(ROOT)/flow/common/clock_drivers.tcl $(TOP_SDC) $(SLICE_LIB) $(SLICE_FAST_LIB) $(TOP_ROUTE_HOOK),TOP_CLOCK_SLEW_TARGET,$(PNR_VERSION) $(OPENROAD_VERSION))

$(TOP_STAMPS)/eco_hold.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl eco_hold.tcl extract.tcl report.tcl) $(ROOT)/flow/common/cut_resistance.tcl $(TOP_SDC) $(SLICE_LIB) $(SLICE_FAST_LIB) $(TOP_ROUTE_HOOK),TOP_ROUTE_SEED TOP_ECO_HOLD_MARGIN TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_OPTIONS TOP_ECO_HOLD_CELLS TOP_ECO_SLEW_TARGET TOP_ECO_SLEW_ROUNDS TOP_ECO_SKEW_STEPS TOP_ECO_SKEW_STEP TOP_CLOCK_DELAY_BUFFER TOP_CLOCK_UPSIZE_TARGET TOP_ECO_GIVEBACK_SETUP TOP_ECO_GIVEBACK_HOLD TOP_SLEW_MARGIN TOP_CAP_MARGIN TOP_DONT_USE_CELLS,$(PNR_VERSION) $(OPENROAD_VERSION))

$(TOP_STAMPS)/lockup_clock.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl lockup_clock.tcl) $(TOP_SDC) $(SLICE_LIB) $(SLICE_FAST_LIB) $(TOP_ROUTE_HOOK),TOP_ROUTE_SEED TOP_LOCKUP_TOLERANCE,$(PNR_VERSION))

$(TOP_STAMPS)/final.sha: top-force
	$(call top_stamp,$(addprefix $(TOP_FLOW)/,setup.tcl final.tcl extract.tcl report.tcl) $(ROOT)/flow/common/cut_resistance.tcl $(TOP_SDC) $(TOP_ROUTE_HOOK),$(TOP_FILL_SETTINGS),$(PNR_VERSION) $(OPENROAD_VERSION))

$(TOP_STAMPS)/stream.sha: top-force
	$(call top_stamp,$(TOP_FLOW)/stream.py $(TOP_STREAM_INPUTS),,$(shell klayout -v))

# Synthesize the top with the slices as black boxes
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: synthesis"
	@{ grep -v '^\s*#' $(TOP_FILE_LIST); printf '%s\n' $(TOP_SLICE_PORTS); } > $(TOP_BUILD)/synth_files.txt
	cd $(ROOT) && $(call synthesize,wtp_top,$(TOP_BUILD)/synth_files.txt,$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_THREADS),wtp_slice) > $(TOP_BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@grep "^synth:" $(TOP_BUILD)/logs/synth.log

# Run one layout stage from the database of the stage before
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: $(1)"
	cd $(ROOT) && $(TOP_ENV) $(call place_and_route,$(TOP_FLOW)/$(1).tcl) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep -aE "^(floorplan|place_slices|power_grid|scan_swap: [0-9]|scan_stitch|shift_hold|clock_drivers: [0-9]|eco_hold|lockup_clock|clock tree|clock balance|global_route|stage|standard_cells|flops|instances|cell_area|slvt_share|utilization|utilization_outside_slices|setup_wns|setup_tns|hold_wns)" $(TOP_BUILD)/logs/$(1).log || true
endef

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_STAMPS)/floorplan.sha
	$(call top_stage,floorplan)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb $(TOP_STAMPS)/scan_swap.sha
	$(call top_stage,scan_swap)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/scan.odb $(TOP_STAMPS)/global_place.sha
	$(call top_stage,global_place)

$(TOP_BUILD)/stitched.odb: $(TOP_BUILD)/global_place.odb $(TOP_STAMPS)/scan_stitch.sha
	$(call top_stage,scan_stitch)

$(TOP_BUILD)/repaired.odb: $(TOP_BUILD)/stitched.odb $(TOP_STAMPS)/repair.sha
	$(call top_stage,repair)

$(TOP_BUILD)/shift_hold.odb: $(TOP_BUILD)/repaired.odb $(TOP_STAMPS)/shift_hold.sha
	$(call top_stage,shift_hold)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/shift_hold.odb $(TOP_STAMPS)/detail_place.sha
	$(call top_stage,detail_place)

$(TOP_BUILD)/clock_tree.odb: $(TOP_BUILD)/placed.odb $(TOP_STAMPS)/clock_tree.sha
	$(call top_stage,clock_tree)

$(TOP_BUILD)/clock_shift_hold.odb: $(TOP_BUILD)/clock_tree.odb $(TOP_STAMPS)/clock_shift_hold.sha
	$(call top_stage,clock_shift_hold)

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/clock_shift_hold.odb $(TOP_STAMPS)/global_route.sha
	$(call top_stage,global_route)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/global_route.odb $(TOP_STAMPS)/detail_route.sha
	$(call top_stage,detail_route)

$(TOP_BUILD)/clock_drivers.odb: $(TOP_BUILD)/routed.odb $(TOP_STAMPS)/clock_drivers.sha
	$(call top_stage,clock_drivers)

$(TOP_BUILD)/eco_hold.odb: $(TOP_BUILD)/clock_drivers.odb $(TOP_STAMPS)/eco_hold.sha
	$(call top_stage,eco_hold)

$(TOP_BUILD)/lockup_clock.odb: $(TOP_BUILD)/eco_hold.odb $(TOP_STAMPS)/lockup_clock.sha
	$(call top_stage,lockup_clock)

$(TOP_FINAL).odb: $(TOP_BUILD)/lockup_clock.odb $(TOP_STAMPS)/final.sha
	$(call top_stage,final)

# Stream the final DEF with the kit's cell layouts and the slice's stream
# Each of the six slices is an instance of the slice's own cell, whose pins
# the slice's stream has drawn as metal already.
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TOP_STREAM_LEF = $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(SLICE_LEF)
TOP_STREAM_GDS = $(foreach flavour,R L SL,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TOP_STREAM_INPUTS = $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_STREAM_LEF) $(TOP_STREAM_GDS) $(SLICE_GDS)

$(TOP_FINAL).gds: $(TOP_FINAL).odb $(TOP_STAMPS)/stream.sha
	@echo "top: stream"
	klayout -zz -rd DESIGN=wtp_top -rd DEF_FILE=$(TOP_FINAL).def -rd GDS_FILE=$@ \
		-rd TECH_FILE=$(TOP_PLATFORM_DIR)/KLayout/asap7.lyt -rd LEF_FILES="$(TOP_STREAM_LEF)" \
		-rd CELL_GDS="$(TOP_STREAM_GDS)" -rd SLICE_GDS=$(SLICE_GDS) -rd SLICE_CELL=wtp_slice \
		-r $(TOP_FLOW)/stream.py > $(TOP_BUILD)/logs/stream.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/stream.log; exit 1; }
	@grep -a "^stream:" $(TOP_BUILD)/logs/stream.log

# Time the slice ports by group on the global routes
top-port-slack: $(TOP_BUILD)/global_route.odb
	@mkdir -p $(TOP_BUILD)/logs
	cd $(ROOT) && $(TOP_ENV) $(call place_and_route,$(TOP_FLOW)/port_slack.tcl) > $(TOP_BUILD)/logs/port_slack.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/port_slack.log; exit 1; }
	@grep -aE "^(clock balance|port_slack)" $(TOP_BUILD)/logs/port_slack.log

# Draw the placed top and its estimated congestion
top-picture: $(TOP_BUILD)/placed.odb
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) SLICE_LEF=$(SLICE_LEF) PICTURE_STAGE=placed \
		openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	@echo "top: pictures in $(TOP_BUILD)/reports"

# Draw the routed top for the documents
top-final-picture: $(TOP_FINAL).odb
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) SLICE_LEF=$(SLICE_LEF) PICTURE_STAGE=final \
		PICTURE_FILE=$(ROOT)/doc/wtp_top.png openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/final_picture.log 2>&1
	@echo "top: picture in doc/wtp_top.png"
