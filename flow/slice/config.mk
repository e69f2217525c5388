# Slice flow settings

DESIGN_NAME = wtp_slice
THREADS = 8

# Floorplan
CORE_UTILIZATION = 0.54
CORE_ASPECT = 0.75
CORE_MARGIN = 2.16
MACRO_HALO = 2.16
PIN_CHANNEL = 10.8
TAP_DISTANCE = 25
STRAP_M5_WIDTH = 0.12
STRAP_M5_PITCH = 5.376
STRAP_M6_WIDTH = 0.288
STRAP_M6_PITCH = 5.376
M6_RESERVED_PHASE = 2
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO PIN_CHANNEL TAP_DISTANCE \
    STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_M6_WIDTH STRAP_M6_PITCH M6_RESERVED_PHASE

# Scan
SCAN_CHAINS = 8
SCAN_SETTINGS = SCAN_CHAINS

# Placement
PLACE_DENSITY = 0.60
# The clock gates of the DC kind need about 107 ps of setup at their enable
# at the slow corner, against 60 ps for the plain gates of like drive; one
# sized up to ICGx5p33DC behind the ingress pins made the slice ask 21 ps
# more setup there (run s32).
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICGx*DC_ASAP7*
PLACE_SETTINGS = PLACE_DENSITY DONT_USE_CELLS

# Repair
SLEW_MARGIN = 10
CAP_MARGIN = 10
SETUP_MARGIN = 0
REPAIR_SETTINGS = SLEW_MARGIN CAP_MARGIN SETUP_MARGIN DONT_USE_CELLS

# Clock tree
# Each level of the tree costs about 30 ps at the slow corner, so the tree
# is built of the strongest buffers, in SLVT, and a leaf may drive up to 64
# registers. With BUFx4 to BUFx12 in LVT it took eight levels and reached
# the registers 253 to 271 ps after clk (run s23). The SRAM buffers are of
# the same kind as the leaf drivers beside them.
CTS_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
CTS_CLUSTER_SIZE = 64
CTS_SRAM_BUFFER = BUFx16f_ASAP7_75t_SL
CTS_MAX_SKEW = 30
HOLD_MARGIN = 15
CTS_SETTINGS = CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_SRAM_BUFFER CTS_MAX_SKEW HOLD_MARGIN

# Routing
ROUTING_ADJUSTMENT = 0.25
ROUTE_SEED = 1
ROUTE_SETTINGS = ROUTING_ADJUSTMENT ROUTE_SEED

# Clock drivers in SLVT for clock pins over this slew at the slow corner
# (clock_drivers.tcl); the constraints' limit is 60 ps.
CLOCK_SLEW_TARGET = 54

# Fill
# Fill goes in after routing, so only the plain fillers are used: the decap
# cells hold M1 shapes that could meet routed M1 wires. Each gap takes the
# flavour of its neighbours' implant.
FILL_CELLS = $(foreach flavour,R L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
FILL_SETTINGS = FILL_CELLS
