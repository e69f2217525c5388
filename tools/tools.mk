# Tool command lines

# Synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,THREADS,BLACKBOXES)
SYNTH_SCRIPT = $(ROOT)/tools/synth.tcl
synthesize = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) "$(6)"
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Place and route: $(call place_and_route,SCRIPT)
place_and_route = laypnr -exit $(1)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# Simulation: $(call simulate,FILE_LIST,TOP,SEED,OPTIONS)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) $(4)

# Four-state simulation from X: $(call simulate_from_x,FILE_LIST,TOP,SEED,THREADS)
# Specify blocks are off, so the kit's cell models run at zero delay like the
# RTL and raise no timing-check X in a netlist run.
simulate_from_x = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4) -nospecify

# Timed simulation from X: $(call simulate_timed,FILE_LIST,TOP,SEED,THREADS,MIN_OR_MAX,SCOPE,SDF,VIOLATIONS)
# A timing-check violation of a cell sets its output to X, which the bench
# then sees. The SRAM models' checks are only reported. Every violation is
# written to the file VIOLATIONS.
simulate_timed = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4) \
    -sdf $(5):$(6)=$(7) -tchk_xgen -tchk_report $(8)

# Slice clock tree
# The tree builder spends skew on data paths unless a bound is given, and
# sign-off holds the registers on port paths to 30 ps of their mean arrival.
# The hook evens out the tree once the SRAMs hang on it.
# laypnr copies each clock gate whose registers lie far apart, so that a
# copy drives its own group of registers like a leaf buffer. A gate of the
# output queue clocks 228 registers over 120 by 95 um, and without copies
# its own tree lay three levels deep below it, which the tree builder then
# matched on every other register (run s23).
CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -clone_clock_gates
CLOCK_TREE_HOOK = $(ROOT)/tools/clock_tree_settings.tcl

# Top clock tree
# The same skew bound as the slice's, since sign-off holds the top's port
# registers to 30 ps of their mean arrival as well.
TOP_CTS_OPTIONS = -max_skew $(TOP_CTS_MAX_SKEW)
