# Equivalence of netlists with the RTL

EQUIV_SCRIPT = $(ROOT)/tools/equiv.sh
EQUIV_THREADS ?= 4
EQUIV_WALL_SECONDS ?= 900

# Prove the slice's stitched netlist
# Give SLICE_EQUIV_NETLIST to prove another copy against the same RTL.
SLICE_EQUIV_NETLIST ?= $(SLICE_BUILD)/stitched.v
SLICE_EQUIV_BUILD ?= $(SLICE_BUILD)/equiv

.PHONY: slice-equiv

slice-equiv: $(SLICE_BUILD)/stitched.odb
	@cd $(ROOT) && $(EQUIV_SCRIPT) $(DESIGN_NAME) $(SLICE_FILE_LIST) $(SLICE_EQUIV_NETLIST) \
		$(SLICE_BUILD)/synth/stages $(SLICE_EQUIV_BUILD) $(EQUIV_THREADS) $(EQUIV_WALL_SECONDS)

# Prove the top's stitched netlist
# The slices are black boxes, compared at their pins. Stitching puts the
# top's chain segment in front of the lockup latch that feeds u_slice0, so
# the netlist copy takes that latch back to scan_in, as in the RTL.
TOP_EQUIV_NETLIST ?= $(TOP_BUILD)/stitched.odb
TOP_EQUIV_BUILD ?= $(TOP_BUILD)/equiv
TOP_EQUIV_CHAINS = 0 1 2 3 4 5 6 7

.PHONY: top-equiv

top-equiv: top-ci
	@cd $(ROOT) && EQUIV_BLACKBOXES=wtp_slice EQUIV_CLOCKS="clk axil_aclk tck" \
		EQUIV_CONNECT="$(foreach chain,$(TOP_EQUIV_CHAINS),g_chain[$(chain)].u_lockup.u_latch/D=scan_in[$(chain)])" \
		$(EQUIV_SCRIPT) wtp_top $(TOP_BUILD)/synth_files.txt $(TOP_EQUIV_NETLIST) \
		$(TOP_BUILD)/synth/stages $(TOP_EQUIV_BUILD) $(EQUIV_THREADS) $(EQUIV_WALL_SECONDS)
