# Project checks

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ROOT ?= $(abspath $(dir $(CHECKS_MAKEFILE))/..)
ifndef simulate_from_x
include $(ROOT)/tools/tools.mk
endif

CHECKS_BUILD ?= $(ROOT)/build/checks
read_file_list = $(addprefix $(ROOT)/,$(shell grep -v '^\s*\#' $(1)))

.PHONY: four-state four-state-slice four-state-top floorplan-check

# Four-state simulation after reset
FOUR_STATE_BUILD ?= $(CHECKS_BUILD)/four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_THREADS ?= 4
FOUR_STATE_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
FOUR_STATE_SRAMS ?= $(ROOT)/tb/sram/fakeram_256x128.sv $(ROOT)/tb/sram/fakeram7_64x256.sv
FOUR_STATE_SLICE_DESIGN ?= $(call read_file_list,$(ROOT)/rtl/slice/files.txt)
FOUR_STATE_TOP_DESIGN ?= $(FOUR_STATE_SLICE_DESIGN) \
    $(filter-out $(FOUR_STATE_SLICE_DESIGN),$(call read_file_list,$(ROOT)/rtl/top/files.txt))
FOUR_STATE_SLICE_BENCH ?= $(ROOT)/tests/four_state/wtp_slice_four_state_tb.sv
FOUR_STATE_TOP_BENCH ?= $(ROOT)/tests/four_state/wtp_top_four_state_tb.sv

# Run one bench from X: $(call four_state_run,DESIGN,BENCH,FILES)
# The bench prints its own PASS line, and the simulator's status is kept
# beside the log, so that a bench that stops early also fails.
define four_state_run
	@mkdir -p $(FOUR_STATE_BUILD)/$(1)
	@printf '%s\n' $(3) > $(FOUR_STATE_BUILD)/$(1)/files.f
	@echo "four-state $(1): $(words $(3)) files from X in $(FOUR_STATE_BUILD)/$(1)"
	@cd $(FOUR_STATE_BUILD)/$(1) && rm -f status run.log && \
		{ $(call simulate_from_x,files.f,$(2),$(FOUR_STATE_SEED),$(FOUR_STATE_THREADS)) 2>&1; echo $$? > status; } | tee run.log
	@cd $(FOUR_STATE_BUILD)/$(1) && if [ "$$(cat status)" = 0 ] && grep -qx 'four-state $(1): PASS' run.log; then :; \
		else echo "four-state $(1): FAIL (simulator status $$(cat status), log in $(FOUR_STATE_BUILD)/$(1)/run.log)"; exit 1; fi
endef

four-state: four-state-slice four-state-top
	@echo "four-state: PASS"

four-state-slice:
	$(call four_state_run,wtp_slice,wtp_slice_four_state_tb,$(FOUR_STATE_CELLS) $(FOUR_STATE_SLICE_DESIGN) $(FOUR_STATE_SRAMS) $(FOUR_STATE_SLICE_BENCH))

four-state-top:
	$(call four_state_run,wtp_top,wtp_top_four_state_tb,$(FOUR_STATE_CELLS) $(FOUR_STATE_TOP_DESIGN) $(FOUR_STATE_SRAMS) $(FOUR_STATE_TOP_BENCH))

# Kit models for a netlist run
# The kit has Verilog models of its R cells only. The netlists also use L and
# SL cells, so those models are copies renamed under the build folder.
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_MODELS ?= $(CHECKS_BUILD)/kit_models
FOUR_STATE_SLICE_NETLIST ?= $(SLICE_FINAL_NETLIST)
FOUR_STATE_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
netlist_models = $(FOUR_STATE_MODELS)/empty.v $(foreach model,$(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v), \
    $(FOUR_STATE_MODELS)/$(notdir $(model)) $(foreach flavour,L SL,$(FOUR_STATE_MODELS)/$(notdir $(subst _RVT_,_$(flavour)VT_,$(model)))))

.PHONY: four-state-models four-state-netlist

four-state-models:
	@mkdir -p $(FOUR_STATE_MODELS)
	@cp $(KIT_MODELS)/empty.v $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(FOUR_STATE_MODELS)/
	@for model in $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v); do \
		for flavour in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
				> $(FOUR_STATE_MODELS)/$$(basename $$model | sed "s/_RVT_/_$${flavour}VT_/"); \
		done; \
	done
	@echo "four-state: kit models for R, L and SL cells in $(FOUR_STATE_MODELS)"

# Run both benches on the netlists
four-state-netlist: four-state-models slice-final-netlist top-final-netlist
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) four-state ROOT=$(ROOT) \
		FOUR_STATE_BUILD=$(FOUR_STATE_BUILD)/netlist \
		FOUR_STATE_CELLS="$(netlist_models)" \
		FOUR_STATE_SLICE_DESIGN="$(FOUR_STATE_SLICE_NETLIST)" \
		FOUR_STATE_TOP_DESIGN="$(FOUR_STATE_SLICE_NETLIST) $(FOUR_STATE_TOP_NETLIST)"

# Floorplan and scan targets of the placed slice
# The stitched DEF holds the netlist with scan before repair, which is the
# netlist that the start utilization counts. It comes from make slice-ci.
FLOORPLAN_CHECK_DEF ?= $(ROOT)/build/wtp_slice/stitched.def
FLOORPLAN_CHECK_CONFIG ?= $(ROOT)/flow/slice/config.mk
FLOORPLAN_CHECK_THREADS ?= 4

floorplan-check:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	@cd $(CHECKS_BUILD)/floorplan && rm -f status run.log && \
		{ CHECK_DEF=$(FLOORPLAN_CHECK_DEF) CHECK_CONFIG=$(FLOORPLAN_CHECK_CONFIG) \
		openroad -exit -no_init -no_splash -threads $(FLOORPLAN_CHECK_THREADS) $(ROOT)/checks/floorplan_check.tcl 2>&1; \
		echo $$? > status; } | tee run.log
	@cd $(CHECKS_BUILD)/floorplan && if [ "$$(cat status)" = 0 ] && grep -q '^floorplan-check: PASS' run.log; then :; \
		elif grep -q '^floorplan-check: FAIL' run.log; then exit 1; \
		else echo "floorplan-check: FAIL (the script stopped with status $$(cat status))"; exit 1; fi

# Flow gate on the slice after global placement
# Fails on a constraint that matches nothing, an unconstrained register or
# output, a supply pin off its net, or a macro that is not fixed and legal.
FLOW_GATE_DEF ?= $(ROOT)/build/wtp_slice/stitched.def
FLOW_GATE_SDC ?= $(ROOT)/flow/constraints/wtp_slice.sdc

flow-gate:
	@mkdir -p $(CHECKS_BUILD)/flow_gate
	@cd $(ROOT) && { GATE_DEF=$(FLOW_GATE_DEF) GATE_SDC=$(FLOW_GATE_SDC) \
		openroad -exit -no_init -no_splash -threads 4 checks/flow_gate.tcl 2>&1; echo $$? > $(CHECKS_BUILD)/flow_gate/status; } \
		| grep -v "STA-1212" > $(CHECKS_BUILD)/flow_gate/run.log; grep -v '^\[INFO' $(CHECKS_BUILD)/flow_gate/run.log | tail -25
	@test "$$(cat $(CHECKS_BUILD)/flow_gate/status)" = 0 && grep -q '^flow-gate: PASS' $(CHECKS_BUILD)/flow_gate/run.log

# Final slice netlist for simulation
# Written from the final DEF without fill, tap and decap cells, which have no
# logic pins and no L or SL models.
SLICE_FINAL_DEF ?= $(ROOT)/build/wtp_slice/final/wtp_slice.def
SLICE_FINAL_NETLIST ?= $(CHECKS_BUILD)/final_netlist/wtp_slice.v

.PHONY: slice-final-netlist scan-shift-slice scan-shift-slice-timed mbist-slice-netlist

slice-final-netlist:
	@mkdir -p $(CHECKS_BUILD)/final_netlist
	@if [ ! -r $(SLICE_FINAL_DEF) ]; then echo "final netlist: FAIL (cannot read $(SLICE_FINAL_DEF))"; exit 1; fi
	@echo "final netlist: writing $(SLICE_FINAL_NETLIST) from $(SLICE_FINAL_DEF)"
	@cd $(CHECKS_BUILD)/final_netlist && \
		if NETLIST_DEF=$(SLICE_FINAL_DEF) NETLIST_FILE=$(SLICE_FINAL_NETLIST) \
			openroad -exit -no_init -no_splash -threads 4 $(ROOT)/checks/final_netlist.tcl > netlist.log 2>&1 && \
			grep -q '^final netlist: wrote' netlist.log; then grep '^final netlist' netlist.log; \
		else tail -5 netlist.log; echo "final netlist: FAIL (log in $(CHECKS_BUILD)/final_netlist/netlist.log)"; exit 1; fi

# Scan shift through every chain of the final slice netlist
# Each chain's length and inversions come from the stitcher's report, so a
# chain that layout changed after stitching fails here.
SCAN_SHIFT_BUILD ?= $(CHECKS_BUILD)/scan_shift
SCAN_SHIFT_NETLIST ?= $(SLICE_FINAL_NETLIST)
SCAN_CHAIN_REPORT ?= $(ROOT)/build/wtp_slice/reports/scan_chains.txt
SCAN_SHIFT_BENCH ?= $(ROOT)/tests/scan_shift/wtp_slice_scan_shift_tb.sv
SCAN_SHIFT_THREADS ?= 4
SLICE_NETLIST_SRAMS ?= $(ROOT)/tb/sram/fakeram_256x128.sv $(ROOT)/tb/sram/fakeram7_64x256.sv

scan-shift-slice: four-state-models slice-final-netlist
	@mkdir -p $(SCAN_SHIFT_BUILD)
	@cd $(SCAN_SHIFT_BUILD) && rm -f status run.log run.f && \
		sed -nE 's/^chain ([0-9]+): .* -> ([0-9]+) scan flops -> .* ([0-9]+) inversions$$/+chain\1_length=\2\n+chain\1_inversions=\3/p' \
			$(SCAN_CHAIN_REPORT) > chains.f 2>/dev/null; \
		if [ "$$(grep -c length chains.f)" != 8 ]; then \
			echo "scan-shift wtp_slice: FAIL (no 8 chains in $(SCAN_CHAIN_REPORT))"; exit 1; fi
	@cd $(SCAN_SHIFT_BUILD) && printf '%s\n' $(netlist_models) $(abspath $(SCAN_SHIFT_NETLIST)) $(SLICE_NETLIST_SRAMS) \
		$(SCAN_SHIFT_BENCH) > run.f && cat chains.f >> run.f
	@echo "scan-shift wtp_slice: $(SCAN_SHIFT_NETLIST) with chains of $(SCAN_CHAIN_REPORT)"
	@cd $(SCAN_SHIFT_BUILD) && \
		{ $(call simulate_from_x,run.f,wtp_slice_scan_shift_tb,1,$(SCAN_SHIFT_THREADS)) 2>&1; echo $$? > status; } | tee run.log
	@cd $(SCAN_SHIFT_BUILD) && if [ "$$(cat status)" = 0 ] && grep -qx 'scan-shift wtp_slice: PASS' run.log; then :; \
		else echo "scan-shift wtp_slice: FAIL (simulator status $$(cat status), log in $(SCAN_SHIFT_BUILD)/run.log)"; exit 1; fi


# Timed scan shift through the final slice netlist
# The zero-delay run comes first, and its file list is reused. Delays are
# taken at the slow corner at their maximum and at the fast corner at their
# minimum, from the final netlist and its extracted wires.
SCAN_SHIFT_TIMED_BUILD ?= $(CHECKS_BUILD)/scan_shift_timed
SLICE_FINAL_SPEF ?= $(ROOT)/build/wtp_slice/final/wtp_slice.spef
SCAN_SHIFT_TIMED_CORNERS ?= SS:max FF:min

# $(call scan_shift_timed,LEVEL,BENCH_TOP,RUN_FILE,THREADS,SDF_SETTINGS)
# One run of the level's zero-delay file list at each corner, with the
# delays that checks/final_sdf.tcl writes from SDF_SETTINGS.
define scan_shift_timed
@mkdir -p $(SCAN_SHIFT_TIMED_BUILD)
@cd $(SCAN_SHIFT_TIMED_BUILD) && failed=0; \
	for corner in $(SCAN_SHIFT_TIMED_CORNERS); do \
		name=$${corner%%:*}; \
		delays=$${corner##*:}; \
		start=$$(date +%s); \
		if ! SDF_CORNER=$$name $(5) SDF_FILE=$(SCAN_SHIFT_TIMED_BUILD)/$(1)_$$name.sdf \
				sta -exit -no_splash $(ROOT)/checks/final_sdf.tcl > sdf_$(1)_$$name.log 2>&1 || \
				! grep -q '^final sdf: wrote' sdf_$(1)_$$name.log; then \
			echo "scan-shift $(1) timed: FAIL (no SDF at $$name, log in $(SCAN_SHIFT_TIMED_BUILD)/sdf_$(1)_$$name.log)"; exit 1; fi; \
		echo "scan-shift $(1) timed: $$name delays at their $$delays"; \
		rm -f violations_$(1)_$$name.txt; \
		$(call simulate_timed,$(3),$(2),1,$(4),$$delays,$(2).u_dut,$(SCAN_SHIFT_TIMED_BUILD)/$(1)_$$name.sdf,$(SCAN_SHIFT_TIMED_BUILD)/violations_$(1)_$$name.txt) \
			> run_$(1)_$$name.log 2>&1; \
		status=$$?; \
		grep -E 'bits compared|^ERROR|violation' run_$(1)_$$name.log | head -4 | sed 's/^/  /'; \
		if [ ! -r violations_$(1)_$$name.txt ]; then \
			echo "  no timing-check report written"; status=1; \
		elif [ $$(wc -l < violations_$(1)_$$name.txt) -gt 1 ]; then \
			echo "  timing-check violations: $$(( $$(wc -l < violations_$(1)_$$name.txt) - 1 )) rows in $(SCAN_SHIFT_TIMED_BUILD)/violations_$(1)_$$name.txt"; \
			head -13 violations_$(1)_$$name.txt | sed 's/^/    /'; fi; \
		if [ $$status = 0 ] && grep -qx 'scan-shift $(1): PASS' run_$(1)_$$name.log; then \
			echo "  PASS at $$name in $$(( $$(date +%s) - start )) s"; \
		else \
			failed=$$(( failed + 1 )); \
			echo "  FAIL at $$name, simulator status $$status, log in $(SCAN_SHIFT_TIMED_BUILD)/run_$(1)_$$name.log"; \
		fi; \
	done; \
	if [ $$failed = 0 ]; then echo "scan-shift $(1) timed: PASS"; else echo "scan-shift $(1) timed: FAIL"; exit 1; fi
endef

scan-shift-slice-timed: scan-shift-slice
	@if [ ! -r $(SLICE_FINAL_SPEF) ]; then echo "scan-shift wtp_slice timed: FAIL (cannot read $(SLICE_FINAL_SPEF))"; exit 1; fi
	$(call scan_shift_timed,wtp_slice,wtp_slice_scan_shift_tb,$(SCAN_SHIFT_BUILD)/run.f,$(SCAN_SHIFT_THREADS),SDF_NETLIST=$(abspath $(SCAN_SHIFT_NETLIST)) SDF_SPEF=$(SLICE_FINAL_SPEF))

# MBIST runs of the slice bench on the final netlist
# The runs and their faults are the bench's own entries for test=mbist and
# test=mbist_fault, which check the failing SRAM and address themselves.
MBIST_NETLIST_BUILD ?= $(CHECKS_BUILD)/mbist_netlist
MBIST_NETLIST ?= $(SLICE_FINAL_NETLIST)
MBIST_NETLIST_BENCH ?= $(ROOT)/model/slice/wtp_slice_model_pkg.sv $(ROOT)/tb/slice/wtp_slice_tb.sv
MBIST_NETLIST_RUNS ?= $(ROOT)/tb/slice/plusargs.txt
MBIST_NETLIST_THREADS ?= 4

mbist-slice-netlist: four-state-models slice-final-netlist
	@mkdir -p $(MBIST_NETLIST_BUILD)
	@cd $(MBIST_NETLIST_BUILD) && grep -E '^\+test=mbist(_fault)? ' $(MBIST_NETLIST_RUNS) > runs.txt; \
		if [ "$$(grep -c '^+test=mbist ' runs.txt)" != 1 ] || [ "$$(grep -c '^+test=mbist_fault ' runs.txt)" != 2 ]; then \
			echo "mbist-slice-netlist: FAIL (no run without a fault and two with one in $(MBIST_NETLIST_RUNS))"; exit 1; fi
	@echo "mbist-slice-netlist: $(MBIST_NETLIST), $$(wc -l < $(MBIST_NETLIST_BUILD)/runs.txt) runs"
	@cd $(MBIST_NETLIST_BUILD) && failed=0; \
	while read -r entry; do \
		name=$$(echo "$$entry" | sed 's/^+//; s/ +/,/g; s/sram_fault_//g'); \
		mkdir -p "$$name"; \
		printf '%s\n' $(netlist_models) $(abspath $(MBIST_NETLIST)) $(SLICE_NETLIST_SRAMS) $(MBIST_NETLIST_BENCH) $$entry \
			+period_ns=0.941 > "$$name/run.f"; \
		start=$$(date +%s%N); \
		( cd "$$name" && $(call simulate_from_x,run.f,wtp_slice_tb,1,$(MBIST_NETLIST_THREADS)) > run.log 2>&1 ); \
		status=$$?; \
		if [ $$status = 0 ] && grep -qx 'BENCH PASS' "$$name/run.log" && ! grep -qx 'BENCH FAIL' "$$name/run.log"; then \
			echo "  PASS $$name in $$(( ($$(date +%s%N) - start) / 1000000 )) ms: $$(grep 'MBIST done' "$$name/run.log" | tail -1)"; \
		else \
			failed=$$(( failed + 1 )); \
			echo "  FAIL $$name in $$(( ($$(date +%s%N) - start) / 1000000 )) ms, simulator status $$status"; \
			grep -m 3 -E 'MISMATCH|ERROR|error' "$$name/run.log" | sed 's/^/       /'; \
			echo "       log in $(MBIST_NETLIST_BUILD)/$$name/run.log"; \
		fi; \
	done < runs.txt; \
	if [ $$failed = 0 ]; then echo "mbist-slice-netlist: PASS"; else echo "mbist-slice-netlist: FAIL ($$failed runs)"; exit 1; fi

# Final top netlist for simulation
# Written from the final database, or from TOP_FINAL_DEF where one is given,
# without the cells that have supply pins alone. The router's own tool runs
# the script, since OpenROAD does not read the schema of its database.
TOP_FINAL_ODB ?= $(ROOT)/build/wtp_top/final/wtp_top.odb
TOP_FINAL_DEF ?=
TOP_FINAL_LAYOUT = $(or $(TOP_FINAL_DEF),$(TOP_FINAL_ODB))
TOP_SLICE_LEF ?= $(ROOT)/build/wtp_slice/views/wtp_slice.lef
TOP_FINAL_NETLIST ?= $(CHECKS_BUILD)/final_netlist/wtp_top.v
TOP_CHECK_THREADS ?= 4

.PHONY: top-final-netlist top-scan-chains scan-shift-top mbist-top-netlist

top-final-netlist:
	@mkdir -p $(dir $(TOP_FINAL_NETLIST))
	@if [ ! -r $(TOP_FINAL_LAYOUT) ]; then echo "top netlist: FAIL (cannot read $(TOP_FINAL_LAYOUT))"; exit 1; fi
	@echo "top netlist: writing $(TOP_FINAL_NETLIST) from $(TOP_FINAL_LAYOUT)"
	@cd $(dir $(TOP_FINAL_NETLIST)) && \
		if FLOW_HOME=$(FLOW_HOME) NETLIST_LAYOUT=$(TOP_FINAL_LAYOUT) NETLIST_FILE=$(abspath $(TOP_FINAL_NETLIST)) \
			NETLIST_SLICE_LEF=$(TOP_SLICE_LEF) NETLIST_THREADS=$(TOP_CHECK_THREADS) \
			$(call place_and_route,$(ROOT)/checks/top_final_netlist.tcl) > top_netlist.log 2>&1 && \
			grep -q '^top netlist: wrote' top_netlist.log; then grep -a '^top netlist' top_netlist.log; \
		else tail -5 top_netlist.log; echo "top netlist: FAIL (log in $(dir $(TOP_FINAL_NETLIST))top_netlist.log)"; exit 1; fi

# Chain report of the top
# Each chain is followed by object from scan_in to scan_out through the top's
# flops and lockup latches and each slice's chain of the same number, whose
# length and inversions come from the slice's chain report.
TOP_SCAN_CHAIN_REPORT ?= $(ROOT)/build/wtp_top/reports/scan_chains.txt
TOP_SCAN_SLICE_ORDER ?= u_slice0 u_slice1 u_slice2 u_slice5 u_slice4 u_slice3
TOP_SCAN_SPREAD_LIMIT ?= 2.0
TOP_SCAN_BUILD ?= $(CHECKS_BUILD)/top_scan_chains

top-scan-chains:
	@mkdir -p $(TOP_SCAN_BUILD)
	@if [ ! -r $(TOP_FINAL_LAYOUT) ]; then echo "top-scan-chains: FAIL (cannot read $(TOP_FINAL_LAYOUT))"; exit 1; fi
	@cd $(TOP_SCAN_BUILD) && rm -f status run.log && \
		{ FLOW_HOME=$(FLOW_HOME) CHAIN_LAYOUT=$(TOP_FINAL_LAYOUT) CHAIN_SLICE_LEF=$(TOP_SLICE_LEF) \
			CHAIN_SLICE_REPORT=$(SCAN_CHAIN_REPORT) CHAIN_REPORT=$(abspath $(TOP_SCAN_CHAIN_REPORT)) \
			CHAIN_SLICE_ORDER='$(TOP_SCAN_SLICE_ORDER)' CHAIN_SPREAD_LIMIT=$(TOP_SCAN_SPREAD_LIMIT) \
			CHAIN_THREADS=$(TOP_CHECK_THREADS) $(call place_and_route,$(ROOT)/checks/top_scan_chains.tcl) 2>&1; \
		echo $$? > status; } > run.log; grep -a '^top-scan-chains' run.log || true
	@cd $(TOP_SCAN_BUILD) && if [ "$$(cat status)" = 0 ] && grep -qx 'top-scan-chains: PASS' run.log; then :; \
		elif grep -q '^top-scan-chains: FAIL' run.log; then exit 1; \
		else tail -5 run.log; echo "top-scan-chains: FAIL (the script stopped with status $$(cat status), log in $(TOP_SCAN_BUILD)/run.log)"; exit 1; fi

# Scan shift through every chain of the final top netlist
# The slices are their final netlists, and the lengths and inversions are the
# top's chain report's. The bench sets test_mode through the TAP first.
SCAN_SHIFT_TOP_BUILD ?= $(CHECKS_BUILD)/scan_shift_top
SCAN_SHIFT_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
SCAN_SHIFT_TOP_BENCH ?= $(ROOT)/tests/scan_shift/wtp_top_scan_shift_tb.sv

scan-shift-top: four-state-models slice-final-netlist top-final-netlist top-scan-chains
	@mkdir -p $(SCAN_SHIFT_TOP_BUILD)
	@cd $(SCAN_SHIFT_TOP_BUILD) && rm -f status run.log run.f && \
		sed -nE 's/^chain ([0-9]+): ([0-9]+) shifts, ([0-9]+) inversions, .*/+chain\1_length=\2\n+chain\1_inversions=\3/p' \
			$(TOP_SCAN_CHAIN_REPORT) > chains.f 2>/dev/null; \
		if [ "$$(grep -c length chains.f)" != 8 ]; then \
			echo "scan-shift wtp_top: FAIL (no 8 chains in $(TOP_SCAN_CHAIN_REPORT))"; exit 1; fi
	@cd $(SCAN_SHIFT_TOP_BUILD) && printf '%s\n' $(netlist_models) $(abspath $(SLICE_FINAL_NETLIST)) $(abspath $(SCAN_SHIFT_TOP_NETLIST)) \
		$(SLICE_NETLIST_SRAMS) $(SCAN_SHIFT_TOP_BENCH) > run.f && cat chains.f >> run.f
	@echo "scan-shift wtp_top: $(SCAN_SHIFT_TOP_NETLIST) with $(SLICE_FINAL_NETLIST) and chains of $(TOP_SCAN_CHAIN_REPORT)"
	@cd $(SCAN_SHIFT_TOP_BUILD) && start=$$(date +%s); \
		{ $(call simulate_from_x,run.f,wtp_top_scan_shift_tb,1,$(TOP_CHECK_THREADS)) 2>&1; echo $$? > status; } | tee run.log; \
		echo "scan-shift wtp_top: simulation took $$(( $$(date +%s) - start )) s"
	@cd $(SCAN_SHIFT_TOP_BUILD) && if [ "$$(cat status)" = 0 ] && grep -qx 'scan-shift wtp_top: PASS' run.log; then :; \
		else echo "scan-shift wtp_top: FAIL (simulator status $$(cat status), log in $(SCAN_SHIFT_TOP_BUILD)/run.log)"; exit 1; fi

# Scan shift of the final top netlist with delays
# The zero-delay run's file list is reused, with the delays of the top and
# of every slice instance read flat, each from its final extracted wires.
SCAN_SHIFT_TOP_SPEF ?= $(TOP_FINAL).spef

.PHONY: scan-shift-top-timed
scan-shift-top-timed: scan-shift-top
	@for file in $(SCAN_SHIFT_TOP_SPEF) $(SLICE_FINAL_SPEF); do \
		if [ ! -r $$file ]; then echo "scan-shift wtp_top timed: FAIL (cannot read $$file)"; exit 1; fi; done
	$(call scan_shift_timed,wtp_top,wtp_top_scan_shift_tb,$(SCAN_SHIFT_TOP_BUILD)/run.f,$(TOP_CHECK_THREADS),SDF_DESIGN=wtp_top SDF_NETLIST=$(abspath $(SCAN_SHIFT_TOP_NETLIST)) SDF_SPEF=$(SCAN_SHIFT_TOP_SPEF) SDF_SLICE_NETLIST=$(abspath $(SLICE_FINAL_NETLIST)) SDF_SLICE_SPEF=$(SLICE_FINAL_SPEF))

# MBIST runs of the top bench on the final top netlist
# The runs and their faults are the top bench's own entries for test=mbist
# and test=mbist_fault, which check the failing SRAM and address themselves.
MBIST_TOP_BUILD ?= $(CHECKS_BUILD)/mbist_top_netlist
MBIST_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
MBIST_TOP_BENCH ?= $(call read_file_list,$(ROOT)/tb/top/files.txt)
MBIST_TOP_RUNS ?= $(ROOT)/designs/wtp_top.json

mbist-top-netlist: four-state-models slice-final-netlist top-final-netlist
	@mkdir -p $(MBIST_TOP_BUILD)
	@cd $(MBIST_TOP_BUILD) && python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
			$(MBIST_TOP_RUNS) 2>/dev/null | grep -E '^\+test=mbist(_fault)? ' > runs.txt; \
		if [ "$$(grep -c '^+test=mbist ' runs.txt)" != 1 ] || [ "$$(grep -c '^+test=mbist_fault ' runs.txt)" != 2 ]; then \
			echo "mbist-top-netlist: FAIL (no run without a fault and two with one in $(MBIST_TOP_RUNS))"; exit 1; fi
	@echo "mbist-top-netlist: $(MBIST_TOP_NETLIST) with $(SLICE_FINAL_NETLIST), $$(wc -l < $(MBIST_TOP_BUILD)/runs.txt) runs"
	@cd $(MBIST_TOP_BUILD) && failed=0; \
	while read -r entry; do \
		name=$$(echo "$$entry" | sed 's/^+//; s/ +/,/g; s/sram_fault_//g'); \
		mkdir -p "$$name"; \
		printf '%s\n' $(netlist_models) $(abspath $(SLICE_FINAL_NETLIST)) $(abspath $(MBIST_TOP_NETLIST)) $(SLICE_NETLIST_SRAMS) \
			$(MBIST_TOP_BENCH) $$entry +period_ns=0.941 > "$$name/run.f"; \
		start=$$(date +%s); \
		( cd "$$name" && $(call simulate_from_x,run.f,wtp_top_tb,1,$(TOP_CHECK_THREADS)) > run.log 2>&1 ); \
		status=$$?; \
		if [ $$status = 0 ] && grep -qx 'BENCH PASS' "$$name/run.log" && ! grep -qx 'BENCH FAIL' "$$name/run.log"; then \
			echo "  PASS $$name in $$(( $$(date +%s) - start )) s: $$(grep -E 'MBIST done' "$$name/run.log" | tail -1)"; \
			grep -h 'expecting SRAM' "$$name/run.log" | sed 's/^/       /'; \
		else \
			failed=$$(( failed + 1 )); \
			echo "  FAIL $$name in $$(( $$(date +%s) - start )) s, simulator status $$status"; \
			grep -m 3 -E 'MISMATCH|ERROR|error' "$$name/run.log" | sed 's/^/       /'; \
			echo "       log in $(MBIST_TOP_BUILD)/$$name/run.log"; \
		fi; \
	done < runs.txt; \
	if [ $$failed = 0 ]; then echo "mbist-top-netlist: PASS"; else echo "mbist-top-netlist: FAIL ($$failed of $$(wc -l < runs.txt) runs)"; exit 1; fi

# Flat timing of the top with every slice read flat
# Each corner and mode runs in a session of its own: setup at the slow corner,
# hold at both. The layout mode is left out, since it is the flow's and times
# the top as func does. Where a SPEF has a copy for the corner beside it
# (NAME_slow.spef, NAME_fast.spef), that copy is read instead.
FLAT_TIMING_BUILD ?= $(CHECKS_BUILD)/flat_timing
TOP_FINAL ?= $(ROOT)/build/wtp_top/final/wtp_top
FLAT_TIMING_TOP_NETLIST ?= $(TOP_FINAL).v
FLAT_TIMING_TOP_SPEF ?= $(TOP_FINAL).spef
FLAT_TIMING_SLICE_NETLIST ?= $(SLICE_FINAL_NETLIST)
FLAT_TIMING_SLICE_SPEF ?= $(SLICE_FINAL_SPEF)
FLAT_TIMING_SDC ?= $(ROOT)/flow/constraints/wtp_top.sdc
FLAT_TIMING_CORNERS ?= slow fast
FLAT_TIMING_MODES ?= func shift capture mbist
FLAT_TIMING_THREADS ?= 4

.PHONY: flat-timing

flat-timing: slice-final-netlist
	@mkdir -p $(FLAT_TIMING_BUILD)
	@echo "flat timing: $(FLAT_TIMING_TOP_NETLIST) with $(FLAT_TIMING_SLICE_NETLIST), corners $(FLAT_TIMING_CORNERS), modes $(FLAT_TIMING_MODES)"
	@cd $(FLAT_TIMING_BUILD) && failed=0; runs=0; \
	for corner in $(FLAT_TIMING_CORNERS); do \
		top_spef=$(FLAT_TIMING_TOP_SPEF); \
		if [ -r $${top_spef%.spef}_$$corner.spef ]; then top_spef=$${top_spef%.spef}_$$corner.spef; fi; \
		slice_spef=$(FLAT_TIMING_SLICE_SPEF); \
		if [ -r $${slice_spef%.spef}_$$corner.spef ]; then slice_spef=$${slice_spef%.spef}_$$corner.spef; fi; \
		for mode in $(FLAT_TIMING_MODES); do \
			run=$${corner}_$$mode; \
			runs=$$(( runs + 1 )); \
			rm -f $$run.status $$run.log $$run.rpt; \
			{ FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=$(FLAT_TIMING_BUILD)/$$run.rpt \
				FLAT_TOP_NETLIST=$(FLAT_TIMING_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
				FLAT_SLICE_NETLIST=$(FLAT_TIMING_SLICE_NETLIST) FLAT_SLICE_SPEF=$$slice_spef FLAT_SDC=$(FLAT_TIMING_SDC) \
				sta -no_splash -threads $(FLAT_TIMING_THREADS) -exit $(ROOT)/checks/flat_timing.tcl 2>&1; \
				echo $$? > $$run.status; } | tee $$run.log | grep --line-buffered "^flat timing $$corner $$mode: "; \
			if [ "$$(cat $$run.status)" = 0 ] && grep -q "^flat timing $$corner $$mode: PASS" $$run.log; then :; \
			else \
				failed=$$(( failed + 1 )); \
				grep -q "^flat timing $$corner $$mode: FAIL" $$run.log || \
					echo "flat timing $$corner $$mode: FAIL (sta stopped with status $$(cat $$run.status), log in $(FLAT_TIMING_BUILD)/$$run.log)"; \
			fi; \
		done; \
	done; \
	if [ $$failed = 0 ]; then echo "flat-timing: PASS ($$runs sessions)"; \
	else echo "flat-timing: FAIL ($$failed of $$runs sessions)"; exit 1; fi

# Layout reports of both levels
# Each report reads the level's final database, its floorplan database and
# synthesized netlist for the start utilization, and its chain report. The
# top's report also reads the slice's chains, since each top chain runs on
# through chain k of every slice.
LAYOUT_BUILD ?= $(CHECKS_BUILD)/layout
LAYOUT_SLICE_DB ?= $(if $(SLICE_FINAL),$(SLICE_FINAL).odb,$(ROOT)/build/wtp_slice/final/wtp_slice.odb)
LAYOUT_SLICE_FLOORPLAN ?= $(ROOT)/build/wtp_slice/floorplan.odb
LAYOUT_SLICE_NETLIST ?= $(ROOT)/build/wtp_slice/synth/wtp_slice.v
LAYOUT_SLICE_CHAINS ?= $(SCAN_CHAIN_REPORT)
LAYOUT_SLICE_REPORT ?= $(ROOT)/build/wtp_slice/reports/layout_report.txt
LAYOUT_TOP_DB ?= $(ROOT)/build/wtp_top/final/wtp_top.odb
LAYOUT_TOP_FLOORPLAN ?= $(ROOT)/build/wtp_top/floorplan.odb
LAYOUT_TOP_NETLIST ?= $(ROOT)/build/wtp_top/synth/wtp_top.v
LAYOUT_TOP_CHAINS ?= $(ROOT)/build/wtp_top/reports/scan_chains.txt
LAYOUT_TOP_REPORT ?= $(ROOT)/build/wtp_top/reports/layout_report.txt

# Layout targets
# Gaps of 20 um or more between a macro and what it faces are placement
# areas, not channels: the narrowest strip of logic in either plan is the
# top's first north strip of 23.76 um.
LAYOUT_SETTINGS = LAYOUT_UTILIZATION_TOLERANCE=2 LAYOUT_MAX_CHANNEL=12 LAYOUT_AREA_GAP=20 \
    LAYOUT_MAX_SLVT=32 LAYOUT_CHAIN_COUNT=8 LAYOUT_MAX_CHAIN_SPREAD=2

.PHONY: layout-report-slice layout-report-top

# Run the start utilization and the report of one level
# $(call layout_report,LEVEL,DB,FLOORPLAN,NETLIST,CHAINS,SLICE_CHAINS,REPORT,UTILIZATION)
define layout_report
	@mkdir -p $(LAYOUT_BUILD)/$(1)
	@cd $(LAYOUT_BUILD)/$(1) && rm -f start.txt start.log run.log status && \
		START_FLOORPLAN=$(abspath $(3)) START_NETLIST=$(abspath $(4)) START_FIGURES=$(LAYOUT_BUILD)/$(1)/start.txt \
		$(call place_and_route,$(ROOT)/checks/start_utilization.tcl) > start.log 2>&1; \
		grep -a '^start utilization' start.log || tail -5 start.log
	@cd $(LAYOUT_BUILD)/$(1) && \
		{ $(LAYOUT_SETTINGS) LAYOUT_LEVEL=$(1) LAYOUT_DB=$(abspath $(2)) LAYOUT_START=$(LAYOUT_BUILD)/$(1)/start.txt \
		LAYOUT_CHAINS=$(abspath $(5)) LAYOUT_SLICE_CHAINS=$(abspath $(6)) LAYOUT_REPORT=$(abspath $(7)) LAYOUT_UTILIZATION=$(8) \
		$(call place_and_route,$(ROOT)/checks/layout_report.tcl) 2>&1; echo $$? > status; } \
		| grep -av '^\[INFO' | tee run.log | grep -av '^generated-by\|^read '
	@cd $(LAYOUT_BUILD)/$(1) && if [ "$$(cat status)" = 0 ] && grep -q '^layout-report $(1): PASS' run.log; then :; \
		elif grep -q '^layout-report $(1): FAIL' run.log; then exit 1; \
		else echo "layout-report $(1): FAIL (the script stopped with status $$(cat status))"; exit 1; fi
endef

layout-report-slice:
	$(call layout_report,wtp_slice,$(LAYOUT_SLICE_DB),$(LAYOUT_SLICE_FLOORPLAN),$(LAYOUT_SLICE_NETLIST),$(LAYOUT_SLICE_CHAINS),,$(LAYOUT_SLICE_REPORT),54)

layout-report-top:
	$(call layout_report,wtp_top,$(LAYOUT_TOP_DB),$(LAYOUT_TOP_FLOORPLAN),$(LAYOUT_TOP_NETLIST),$(LAYOUT_TOP_CHAINS),$(LAYOUT_SLICE_CHAINS),$(LAYOUT_TOP_REPORT),)

# Clock slew of the top at every corner and mode
# The top's tree reaches the slices' clk pins, and each slice's own tree is
# checked by the slice's target. Without SPEF, as before the top is
# extracted, the wires are estimated from the database's global routes.
TOP_CLOCK_SLEW_DB ?= $(LAYOUT_TOP_DB)
TOP_CLOCK_SLEW_SPEF ?= $(ROOT)/build/wtp_top/final/wtp_top.spef
TOP_CLOCK_SLEW_SDC ?= $(ROOT)/flow/constraints/wtp_top.sdc
TOP_CLOCK_SLEW_VIEWS ?= $(ROOT)/build/wtp_slice/views
TOP_CLOCK_SLEW_CORNERS ?= slow typical fast
TOP_CLOCK_SLEW_MODES ?= layout func shift capture mbist
TOP_CLOCK_SLEW_BUILD ?= $(CHECKS_BUILD)/top_clock_slew

.PHONY: top-clock-slew

top-clock-slew:
	@mkdir -p $(TOP_CLOCK_SLEW_BUILD)
	@echo "top-clock-slew: $(TOP_CLOCK_SLEW_DB), $(if $(TOP_CLOCK_SLEW_SPEF),$(TOP_CLOCK_SLEW_SPEF),wires from the global routes)"
	@cd $(TOP_CLOCK_SLEW_BUILD) && failed=0; runs=0; \
	for corner in $(TOP_CLOCK_SLEW_CORNERS); do \
		for mode in $(TOP_CLOCK_SLEW_MODES); do \
			runs=$$(( runs + 1 )); \
			CHECK_CORNER=$$corner CHECK_MODE=$$mode TOP_DB=$(abspath $(TOP_CLOCK_SLEW_DB)) SPEF_FILE=$(abspath $(TOP_CLOCK_SLEW_SPEF)) \
				SDC_FILE=$(abspath $(TOP_CLOCK_SLEW_SDC)) SLICE_VIEWS=$(abspath $(TOP_CLOCK_SLEW_VIEWS)) FLOW_HOME=$(FLOW_HOME) \
				$(call place_and_route,$(ROOT)/checks/top_clock_slew.tcl) > $${corner}_$$mode.log 2>&1; \
			status=$$?; \
			if ! grep -a "^clock slew $$corner $$mode: [0-9]* pins" $${corner}_$$mode.log; then \
				grep -a "^clock slew" $${corner}_$$mode.log || tail -3 $${corner}_$$mode.log; fi; \
			if [ $$status != 0 ]; then \
				failed=$$(( failed + 1 )); \
				echo "  FAIL at $$corner $$mode, log in $(TOP_CLOCK_SLEW_BUILD)/$${corner}_$$mode.log"; \
			fi; \
		done; \
	done; \
	if [ $$failed = 0 ]; then echo "top-clock-slew: PASS ($$runs corners and modes)"; \
	else echo "top-clock-slew: FAIL ($$failed of $$runs corners and modes)"; exit 1; fi

# Static IR split between the levels
# The figures are sign-off's own, read from its reports; the shares are the
# locked limits of each level, and their drops add on each rail.
IR_SPLIT_SLICE_REPORT ?= $(ROOT)/build/signoff/wtp_slice/report.json
IR_SPLIT_TOP_REPORT ?= $(ROOT)/build/signoff/wtp_top/report.json
IR_SPLIT_TOTAL ?= 3.0

.PHONY: ir-split

ir-split:
	@python3 $(ROOT)/checks/ir_split.py --root $(ROOT) \
		--slice-report $(IR_SPLIT_SLICE_REPORT) --top-report $(IR_SPLIT_TOP_REPORT) \
		--slice-limits $(ROOT)/signoff/wtp_slice.limits.toml --top-limits $(ROOT)/signoff/wtp_top.limits.toml \
		--total $(IR_SPLIT_TOTAL)

# Hold buffers of the top by the class of path that they repair
# Each hold buffer is followed through buffers and inverters to the driver
# and the loads of its path, and the classes are timed at the fast corner.
# The total must equal the hold buffers of the cell growth count of the
# same DEF.
HOLD_CLASSES_BUILD ?= $(CHECKS_BUILD)/hold_classes
HOLD_CLASSES_DEF ?= $(TOP_FINAL).def
HOLD_CLASSES_SPEF ?= $(TOP_FINAL).spef
HOLD_CLASSES_SDC ?= $(ROOT)/flow/constraints/wtp_top.sdc
HOLD_CLASSES_VIEWS ?= $(ROOT)/build/wtp_slice/views

.PHONY: hold-classes

hold-classes:
	@mkdir -p $(HOLD_CLASSES_BUILD)
	@if [ ! -r $(HOLD_CLASSES_DEF) ]; then echo "hold-classes: FAIL (cannot read $(HOLD_CLASSES_DEF))"; exit 1; fi
	@echo "hold-classes: $(HOLD_CLASSES_DEF) with $(HOLD_CLASSES_SPEF)"
	@cd $(HOLD_CLASSES_BUILD) && rm -f status run.log growth.log paths.rpt && \
		{ FLOW_HOME=$(FLOW_HOME) HOLD_LAYOUT=$(abspath $(HOLD_CLASSES_DEF)) HOLD_SPEF=$(abspath $(HOLD_CLASSES_SPEF)) \
			HOLD_SDC=$(abspath $(HOLD_CLASSES_SDC)) HOLD_SLICE_VIEWS=$(abspath $(HOLD_CLASSES_VIEWS)) \
			HOLD_REPORT=$(HOLD_CLASSES_BUILD)/paths.rpt $(call place_and_route,$(ROOT)/checks/hold_classes.tcl) 2>&1; \
		echo $$? > status; } | tee run.log | grep -a --line-buffered '^hold-classes'
	@cd $(HOLD_CLASSES_BUILD) && python3 $(ROOT)/checks/cell_growth.py $(HOLD_CLASSES_DEF) $(HOLD_CLASSES_DEF) > growth.log 2>&1; \
		expected=$$(awk '$$1 == "hold" && $$2 == "buffers" { print $$4 }' growth.log); \
		found=$$(sed -n 's/^hold-classes: total \([0-9]*\) hold buffers.*/\1/p' run.log); \
		echo "hold-classes: $${found:-no} hold buffers traced, $${expected:-no} in the cell growth count"; \
		failed=0; \
		if [ "$$(cat status)" != 0 ] || ! grep -qa '^hold-classes: [0-9]* hold buffers classified' run.log; then \
			echo "hold-classes: FAIL (the script stopped with status $$(cat status), log in $(HOLD_CLASSES_BUILD)/run.log)"; failed=1; fi; \
		if [ -z "$$expected" ] || [ "$$found" != "$$expected" ]; then \
			echo "hold-classes: FAIL (the totals differ, cell growth count in $(HOLD_CLASSES_BUILD)/growth.log)"; failed=1; fi; \
		if [ $$failed = 0 ]; then echo "hold-classes: PASS"; else exit 1; fi
