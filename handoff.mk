# Hand-off views of both levels

HANDOFF_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ROOT ?= $(abspath $(dir $(HANDOFF_MAKEFILE)))

HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_RUN ?= unnamed
HANDOFF_REBUILD ?= 1
HANDOFF_THREADS ?= 4
HANDOFF_FLOW = $(ROOT)/flow/handoff
HANDOFF_LEVELS = wtp_slice wtp_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift capture mbist
HANDOFF_LOGS = $(HANDOFF_WORK)/logs

# Split a target's stem LEVEL-ITEM
handoff_level = $(word 1,$(subst -, ,$(1)))
handoff_item = $(word 2,$(subst -, ,$(1)))

# Each level's layout, constraints and setup
# The slice's timing views are the slice flow's own, written in its layout
# mode. The top's are written here in the functional mode.
handoff_layout_wtp_slice = $(SLICE_FINAL)
handoff_layout_wtp_top = $(TOP_FINAL)
handoff_sdc_wtp_slice = $(SLICE_SDC)
handoff_sdc_wtp_top = $(TOP_SDC)
handoff_setup_wtp_slice = $(SLICE_FLOW)/setup.tcl
handoff_setup_wtp_top = $(TOP_FLOW)/setup.tcl
handoff_env_wtp_slice = $(SLICE_ENV) FLOW_HOME=$(FLOW_HOME) THREADS=$(HANDOFF_THREADS)
handoff_env_wtp_top = $(TOP_ENV) TOP_THREADS=$(HANDOFF_THREADS)
handoff_view_mode_wtp_slice = layout
handoff_view_mode_wtp_top = func

# Probed ports of the timing view checks
# Each level's ports cover its clocks and interfaces. The view and the
# layout are timed by one engine, so they differ only where an output's
# table is interpolated between its load points, by up to 1.1 ps in the
# first runs. A view of another corner is off by far more, and one written
# with the port drivers was off by 2 to 10 ps on the slice.
HANDOFF_CHECK_INPUTS_wtp_slice = in_valid in_data[5] in_va[20] out_ready atscpl_valid cfg_ats_enable
HANDOFF_CHECK_OUTPUTS_wtp_slice = out_valid out_data[7] in_ready atsreq_valid evt_hit
HANDOFF_CHECK_INPUTS_wtp_top = in0_valid in2_data[64] in5_va[47] tx_ready ats_cpl_valid ats_inv_valid \
    s_axil_awvalid s_axil_wdata[0]
HANDOFF_CHECK_OUTPUTS_wtp_top = tx_valid tx_data[0] tx_data[511] in3_ready ats_req_valid ats_invcpl_valid \
    s_axil_rdata[5] s_axil_bvalid
HANDOFF_CHECK_TOLERANCE = 2
HANDOFF_CHECK_LOAD = 4
HANDOFF_CHECK_LIBERTY ?=

.PHONY: handoff handoff-inputs handoff-slice handoff-top handoff-checks

# Collect, check and list the hand-off
handoff: handoff-slice handoff-top handoff-checks
	@python3 $(HANDOFF_FLOW)/manifest.py --dir $(HANDOFF_DIR) --root $(ROOT) --run '$(HANDOFF_RUN)' \
		--rebuilt $(if $(filter 1,$(HANDOFF_REBUILD)),1,0) \
		$(foreach level,$(HANDOFF_LEVELS),--level $(level):$(handoff_view_mode_$(level)):$(handoff_layout_$(level))) \
		> $(HANDOFF_LOGS)/manifest.log 2>&1; status=$$?; \
		grep -E '^manifest: (run|PASS|FAIL)|^  ' $(HANDOFF_LOGS)/manifest.log; exit $$status
	@echo "handoff: PASS, run $(HANDOFF_RUN), $(HANDOFF_DIR)/MANIFEST.tsv"

# Take the layouts, rebuilt or as they stand
# With HANDOFF_REBUILD=0 nothing is rebuilt, and the layouts in the build
# folders are taken once their views are found newer than their databases.
# The final netlist and chain targets of the checks read their own
# variables, which must name the same layouts. Each run empties the hand-off
# folder first.
HANDOFF_LAYOUT_TARGETS = $(if $(filter 1,$(HANDOFF_REBUILD)),slice-gds slice-views top-gds)
HANDOFF_SLICE_INPUTS = $(SLICE_FINAL).odb $(SLICE_FINAL).def $(SLICE_FINAL).gds $(SLICE_VIEWS)/wtp_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/wtp_slice_$(corner).lib $(SLICE_VIEWS)/wtp_slice_$(corner).spef)
HANDOFF_TOP_INPUTS = $(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_FINAL).gds

handoff-inputs: $(HANDOFF_LAYOUT_TARGETS)
	@test -n "$(HANDOFF_DIR)" -a -n "$(HANDOFF_WORK)"
	@failed=0; \
	for file in $(HANDOFF_SLICE_INPUTS) $(HANDOFF_TOP_INPUTS) $(SCAN_CHAIN_REPORT); do \
		if [ ! -s $$file ]; then echo "handoff: cannot read $$file"; failed=1; fi; \
	done; \
	for file in $(filter-out %.odb %.def,$(HANDOFF_SLICE_INPUTS)); do \
		if [ -s $$file ] && [ ! $$file -nt $(SLICE_FINAL).odb ]; then echo "handoff: $$file is older than $(SLICE_FINAL).odb"; failed=1; fi; \
	done; \
	for file in $(TOP_FINAL).gds $(TOP_FINAL).spef; do \
		if [ -s $$file ] && [ ! $$file -nt $(TOP_FINAL).odb ]; then echo "handoff: $$file is older than $(TOP_FINAL).odb"; failed=1; fi; \
	done; \
	for pair in $(SLICE_FINAL_DEF):$(SLICE_FINAL).def $(TOP_FINAL_LAYOUT):$(TOP_FINAL).odb \
			$(SCAN_CHAIN_REPORT):$(SLICE_BUILD)/reports/scan_chains.txt; do \
		if [ "$$(realpath -m $${pair%%:*})" != "$$(realpath -m $${pair##*:})" ]; then \
			echo "handoff: the checks read $${pair%%:*}, the hand-off's layout is $${pair##*:}"; failed=1; fi; \
	done; \
	if [ $$failed != 0 ]; then echo "handoff: FAIL (inputs)"; exit 1; fi
	@rm -rf $(HANDOFF_DIR)/wtp_slice $(HANDOFF_DIR)/wtp_top $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR)/wtp_slice $(HANDOFF_DIR)/wtp_top $(HANDOFF_LOGS)
	@echo "handoff: slice $(SLICE_FINAL), top $(TOP_FINAL), into $(HANDOFF_DIR)"

# Copy the slice's layout, views and chains
handoff-slice: handoff-inputs handoff-lvs-wtp_slice handoff-sim-wtp_slice \
    $(foreach mode,$(HANDOFF_MODES),handoff-sdc-wtp_slice-$(mode))
	@cp $(SLICE_FINAL).gds $(SLICE_VIEWS)/wtp_slice.lef $(HANDOFF_DIR)/wtp_slice/
	@for corner in $(HANDOFF_CORNERS); do \
		cp $(SLICE_VIEWS)/wtp_slice_$$corner.lib $(SLICE_VIEWS)/wtp_slice_$$corner.spef $(HANDOFF_DIR)/wtp_slice/; \
	done
	@cp $(SCAN_CHAIN_REPORT) $(HANDOFF_DIR)/wtp_slice/wtp_slice_scan_chains.txt
	@echo "handoff: wtp_slice layout, abstract, timing views, parasitics and chains copied"

# Write the top's views and copy its layout and chains
handoff-top: handoff-inputs handoff-top-abstract $(addprefix handoff-top-view-,$(HANDOFF_CORNERS)) \
    handoff-lvs-wtp_top handoff-sim-wtp_top $(foreach mode,$(HANDOFF_MODES),handoff-sdc-wtp_top-$(mode)) handoff-top-chains
	@cp $(TOP_FINAL).gds $(HANDOFF_DIR)/wtp_top/
	@echo "handoff: wtp_top layout copied"

.PHONY: handoff-top-abstract handoff-top-chains $(addprefix handoff-top-view-,$(HANDOFF_CORNERS))

handoff-top-abstract: handoff-inputs
	@cd $(ROOT) && $(handoff_env_wtp_top) VIEW_DIR=$(HANDOFF_WORK)/wtp_top \
		$(call place_and_route,$(TOP_FLOW)/abstract.tcl) > $(HANDOFF_LOGS)/wtp_top_abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/wtp_top_abstract.log; exit 1; }
	@cp $(HANDOFF_WORK)/wtp_top/wtp_top.lef $(HANDOFF_DIR)/wtp_top/
	@grep -a "^abstract" $(HANDOFF_LOGS)/wtp_top_abstract.log

# Write one corner's timing view and parasitics in a session of its own
$(addprefix handoff-top-view-,$(HANDOFF_CORNERS)): handoff-top-view-%: handoff-inputs
	@cd $(ROOT) && $(handoff_env_wtp_top) VIEW_DIR=$(HANDOFF_WORK)/wtp_top VIEW_CORNER=$* VIEW_MODE=$(handoff_view_mode_wtp_top) \
		$(call place_and_route,$(TOP_FLOW)/timing_view.tcl) > $(HANDOFF_LOGS)/wtp_top_timing_view_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/wtp_top_timing_view_$*.log; exit 1; }
	@cp $(HANDOFF_WORK)/wtp_top/wtp_top_$*.lib $(HANDOFF_WORK)/wtp_top/wtp_top_$*.spef $(HANDOFF_DIR)/wtp_top/
	@grep -a "^timing view" $(HANDOFF_LOGS)/wtp_top_timing_view_$*.log

# Report the top's chains through the slices
# The checks' targets run after the inputs are taken, as a make of their own.
handoff-top-chains: handoff-inputs
	@$(MAKE) --no-print-directory -f $(ROOT)/Makefile top-scan-chains
	@cp $(TOP_SCAN_CHAIN_REPORT) $(HANDOFF_DIR)/wtp_top/wtp_top_scan_chains.txt
	@echo "handoff: wtp_top chains copied"

# Write each level's netlist for LVS and label both netlists
HANDOFF_LVS_TITLE = netlist for LVS: every placed cell, fill, tap and decap included, with supply pins
HANDOFF_SIM_TITLE = netlist for simulation: no fill, tap or decap cells, no supply pins
handoff_sim_netlist_wtp_slice = $(SLICE_FINAL_NETLIST)
handoff_sim_netlist_wtp_top = $(TOP_FINAL_NETLIST)
handoff_sim_target_wtp_slice = slice-final-netlist
handoff_sim_target_wtp_top = top-final-netlist

.PHONY: $(foreach level,$(HANDOFF_LEVELS),handoff-lvs-$(level) handoff-sim-$(level))

$(addprefix handoff-lvs-,$(HANDOFF_LEVELS)): handoff-lvs-%: handoff-inputs
	@NETLIST_LAYOUT=$(handoff_layout_$*).odb NETLIST_FILE=$(HANDOFF_WORK)/$*.lvs.v NETLIST_THREADS=$(HANDOFF_THREADS) \
		$(call place_and_route,$(HANDOFF_FLOW)/lvs_netlist.tcl) > $(HANDOFF_LOGS)/$*_lvs_netlist.log 2>&1 \
		&& grep -q '^lvs netlist: wrote' $(HANDOFF_LOGS)/$*_lvs_netlist.log \
		|| { tail -20 $(HANDOFF_LOGS)/$*_lvs_netlist.log; echo "handoff: FAIL ($* netlist for LVS)"; exit 1; }
	@{ echo "// $* $(HANDOFF_LVS_TITLE)"; echo "// written from $(notdir $(handoff_layout_$*)).odb"; \
		cat $(HANDOFF_WORK)/$*.lvs.v; } > $(HANDOFF_DIR)/$*/$*.lvs.v
	@echo "handoff: $* $(HANDOFF_LVS_TITLE)"

$(addprefix handoff-sim-,$(HANDOFF_LEVELS)): handoff-sim-%: handoff-inputs
	@$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(handoff_sim_target_$*)
	@{ echo "// $* $(HANDOFF_SIM_TITLE)"; echo "// written from the final layout by make $(handoff_sim_target_$*)"; \
		cat $(handoff_sim_netlist_$*); } > $(HANDOFF_DIR)/$*/$*.sim.v
	@echo "handoff: $* $(HANDOFF_SIM_TITLE)"

# Write one mode's constraints of a level, resolved on its final layout
HANDOFF_SDC_TARGETS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode)))

.PHONY: $(HANDOFF_SDC_TARGETS)

$(HANDOFF_SDC_TARGETS): handoff-sdc-%: handoff-inputs
	@cd $(ROOT) && $(handoff_env_$(call handoff_level,$*)) MODE=$(call handoff_item,$*) \
		MODE_SETUP=$(handoff_setup_$(call handoff_level,$*)) MODE_LAYOUT=$(handoff_layout_$(call handoff_level,$*)).odb \
		MODE_SPEF=$(handoff_layout_$(call handoff_level,$*)).spef MODE_FILE=$(HANDOFF_WORK)/$*.sdc \
		$(call place_and_route,$(HANDOFF_FLOW)/mode_sdc.tcl) > $(HANDOFF_LOGS)/$*_sdc.log 2>&1 \
		&& grep -q '^mode constraints:' $(HANDOFF_LOGS)/$*_sdc.log \
		|| { tail -20 $(HANDOFF_LOGS)/$*_sdc.log; echo "handoff: FAIL ($(call handoff_level,$*) constraints of mode $(call handoff_item,$*))"; exit 1; }
	@{ echo "# $(call handoff_level,$*) constraints of mode $(call handoff_item,$*), read from $(notdir $(handoff_sdc_$(call handoff_level,$*))) on the final layout"; \
		echo "set_units -time ps -capacitance fF"; cat $(HANDOFF_WORK)/$*.sdc; } \
		> $(HANDOFF_DIR)/$(call handoff_level,$*)/$(call handoff_level,$*)_$(call handoff_item,$*).sdc
	@echo "handoff: $(call handoff_level,$*) constraints of mode $(call handoff_item,$*)"

# Check every abstract and timing view against the layout it came from
# The slice's abstract is also held to the slice cell inside the top's
# layout, so that both levels hand over one slice. Each check reads the
# hand-off folder as it stands and can also be run alone.
HANDOFF_ABSTRACT_CHECKS = $(addprefix handoff-check-abstract-,$(HANDOFF_LEVELS)) handoff-check-abstract-wtp_slice-in-wtp_top
HANDOFF_TIMING_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),handoff-check-timing-$(level)-$(corner)))

.PHONY: $(HANDOFF_ABSTRACT_CHECKS) $(HANDOFF_TIMING_CHECKS)

handoff-checks: handoff-slice handoff-top
	@$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(HANDOFF_ABSTRACT_CHECKS) $(HANDOFF_TIMING_CHECKS)
	@echo "handoff: every abstract and timing view check passed"

$(addprefix handoff-check-abstract-,$(HANDOFF_LEVELS)): handoff-check-abstract-%:
	@mkdir -p $(HANDOFF_LOGS)
	@CHECK_LEVEL=$* CHECK_LEF=$(HANDOFF_DIR)/$*/$*.lef CHECK_LAYOUT=$(handoff_layout_$*).odb CHECK_THREADS=$(HANDOFF_THREADS) \
		$(call place_and_route,$(ROOT)/checks/abstract_check.tcl) > $(HANDOFF_LOGS)/$*_abstract_check.log 2>&1; \
		status=$$?; grep -a '^abstract check\|^  ' $(HANDOFF_LOGS)/$*_abstract_check.log; \
		if [ $$status != 0 ] || ! grep -q '^abstract check $*: PASS' $(HANDOFF_LOGS)/$*_abstract_check.log; then \
			echo "abstract check $*: FAIL (status $$status, log in $(HANDOFF_LOGS)/$*_abstract_check.log)"; exit 1; fi

handoff-check-abstract-wtp_slice-in-wtp_top:
	@mkdir -p $(HANDOFF_LOGS)
	@CHECK_LEVEL="wtp_slice in wtp_top" CHECK_MASTER=wtp_slice CHECK_LEF=$(HANDOFF_DIR)/wtp_slice/wtp_slice.lef \
		CHECK_LAYOUT=$(TOP_FINAL).odb CHECK_THREADS=$(HANDOFF_THREADS) \
		$(call place_and_route,$(ROOT)/checks/abstract_check.tcl) > $(HANDOFF_LOGS)/wtp_slice_in_wtp_top_abstract_check.log 2>&1; \
		status=$$?; grep -a '^abstract check\|^  ' $(HANDOFF_LOGS)/wtp_slice_in_wtp_top_abstract_check.log; \
		if [ $$status != 0 ] || ! grep -q '^abstract check wtp_slice in wtp_top: PASS' $(HANDOFF_LOGS)/wtp_slice_in_wtp_top_abstract_check.log; then \
			echo "abstract check wtp_slice in wtp_top: FAIL (status $$status)"; exit 1; fi

# Check one level's timing view of one corner
# HANDOFF_CHECK_LIBERTY puts another view in its place.
handoff_timing_log = $(HANDOFF_LOGS)/$(1)_timing_check$(if $(HANDOFF_CHECK_LIBERTY),_$(basename $(notdir $(HANDOFF_CHECK_LIBERTY)))).log

$(HANDOFF_TIMING_CHECKS): handoff-check-timing-%:
	@mkdir -p $(HANDOFF_LOGS)
	@cd $(ROOT) && $(handoff_env_$(call handoff_level,$*)) CHECK_SETUP=$(handoff_setup_$(call handoff_level,$*)) \
		CHECK_LEVEL=$(call handoff_level,$*) CHECK_CORNER=$(call handoff_item,$*) \
		CHECK_LAYOUT=$(handoff_layout_$(call handoff_level,$*)).odb CHECK_SDC=$(handoff_sdc_$(call handoff_level,$*)) \
		CHECK_SPEF=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(subst -,_,$*).spef CHECK_MODE=$(handoff_view_mode_$(call handoff_level,$*)) \
		CHECK_LIBERTY=$(or $(HANDOFF_CHECK_LIBERTY),$(HANDOFF_DIR)/$(call handoff_level,$*)/$(subst -,_,$*).lib) \
		CHECK_INPUTS='$(HANDOFF_CHECK_INPUTS_$(call handoff_level,$*))' CHECK_OUTPUTS='$(HANDOFF_CHECK_OUTPUTS_$(call handoff_level,$*))' \
		CHECK_TOLERANCE=$(HANDOFF_CHECK_TOLERANCE) CHECK_LOAD=$(HANDOFF_CHECK_LOAD) \
		$(call place_and_route,$(ROOT)/checks/timing_view_check.tcl) > $(call handoff_timing_log,$*) 2>&1; \
		status=$$?; grep -a '^timing view check\|^  ' $(call handoff_timing_log,$*) | grep -av ' ok$$'; \
		if [ $$status != 0 ] || ! grep -q '^timing view check $(subst -, ,$*): PASS' $(call handoff_timing_log,$*); then \
			echo "timing view check $(subst -, ,$*): FAIL (status $$status, log in $(call handoff_timing_log,$*))"; exit 1; fi
