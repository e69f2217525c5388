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
