# Top flow settings

TOP_THREADS = 4

# Floorplan
TOP_CHANNEL_X = 8.64
TOP_CHANNEL_Y = 3.24
TOP_SOUTH_STRIP = 4.32
TOP_CORE_INSET_X = 1.728
TOP_CORE_INSET_Y = 1.08

# Utilization of the strips at sizing
# The north strip also carries the merge's east-west buses, which cross the
# slices only on every third M6 track, so it is sized at 15% for cells. At
# 20% the global route behind the clock tree overflowed there, mostly on its
# horizontal edges.
TOP_STRIP_UTILIZATION = 0.15
TOP_SLICE_HALO_X = 1.08
TOP_SLICE_HALO_Y = 0.54
TOP_TAP_DISTANCE = 25
# Rows kept beside each slice's clk pin in the channel or band west of it, in um
TOP_CLOCK_PIN_WINDOW = 10
# Width of the band of the west strip closed beside the west column, in um
TOP_WEST_BAND = 75
TOP_NORTH_MODULES = u_merge u_ats u_inv_queue u_inv_fanout
TOP_FLOORPLAN_SETTINGS = TOP_CHANNEL_X TOP_CHANNEL_Y TOP_SOUTH_STRIP TOP_CORE_INSET_X TOP_CORE_INSET_Y \
    TOP_STRIP_UTILIZATION TOP_SLICE_HALO_X TOP_SLICE_HALO_Y TOP_TAP_DISTANCE TOP_CLOCK_PIN_WINDOW TOP_WEST_BAND TOP_NORTH_MODULES

# Scan
# Each top segment is stitched behind the last slice of its chain.
TOP_SCAN_CHAINS = 8
TOP_SCAN_LAST_SLICE = u_slice3
# Flops taken together when the chains are reordered by leaf clock driver
# after the tree; 0 keeps the stitched order. Windows of 32 flops kept 84%
# of the hops between leaves, and whole runs 18% for 50% more chain wire
# (run t82's tree), so the runs are taken whole.
TOP_SCAN_REORDER_WINDOW = 4096
TOP_SCAN_SETTINGS = TOP_SCAN_CHAINS TOP_SCAN_LAST_SLICE

# Placement
# At 0.80 the merge packed the middle of the north strip so that detailed
# routing left 579 violations there (run t19); at 0.65 it left 12 (run t21).
TOP_PLACE_DENSITY = 0.65
TOP_PIN_CORNER_AVOIDANCE = 2.0
TOP_PIN_SPACING = 5
# No clock gate of the DC kind, as in the slice: its enable needs about
# 107 ps of setup at the slow corner, against 60 ps for a plain gate.
TOP_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICGx*DC_ASAP7*
TOP_PLACE_SETTINGS = TOP_PLACE_DENSITY TOP_PIN_CORNER_AVOIDANCE TOP_PIN_SPACING TOP_DONT_USE_CELLS

# Repair
TOP_SLEW_MARGIN = 10
TOP_CAP_MARGIN = 10
TOP_SETUP_MARGIN = 0
TOP_REPAIR_VARIABLES = TOP_SLEW_MARGIN TOP_CAP_MARGIN TOP_SETUP_MARGIN TOP_DONT_USE_CELLS

# Shift hold
TOP_HOLD_MARGIN = 0
TOP_HOLD_SETTINGS = TOP_HOLD_MARGIN TOP_DONT_USE_CELLS

# Clock tree
# The delay buffer brings axil_aclk's tree to the mean arrival of clk's, to
# within the tolerance, in ps.
TOP_CTS_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
TOP_CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
TOP_CTS_MAX_SKEW = 30
TOP_CTS_SLEW_TARGET = 42
TOP_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
TOP_CLOCK_BALANCE_TOLERANCE = 10
TOP_CLOCK_HOLD_MARGIN = 15
# A tree buffer's single load further than this, in um, gets a buffer midway.
TOP_CLOCK_HOP_LIMIT = 50
# The trunk's repeaters stand at most a pitch apart, in um. On run t82's
# routes a 100 um step at the least width read 68 ps of slew at SS, and the
# 50 um steps of run t86 took 35 ps each, so the trunk is routed wide and
# steps 110 um, which reaches a lower slice's pin from the channel between
# the rows in one step. The spine keeps the default rule and steps 55 um,
# and the top's leaf trees hang off every second step of it. The clock
# cells are SLVT like the slice's, since a top tree of LVT cells lost a
# larger share of its delay from SS to FF than the slices' branches did,
# and the slices' registers came 85 ps after the top's at FF (run t92).
TOP_TRUNK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
TOP_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
TOP_TRUNK_TAP_BUFFER = BUFx12f_ASAP7_75t_SL
TOP_TRUNK_PITCH = 110
TOP_TRUNK_SPINE_PITCH = 55
TOP_TRUNK_TAP_STEP = 2
TOP_TRUNK_WIDTH = M4 0.12 M5 0.12 M6 0.16 M7 0.16
TOP_TRUNK_PIN_OFFSET = 4
TOP_TRUNK_BALANCE_ROUNDS = 20
# A delay buffer ahead of a tap adds about this much at SS, in ps, and a tap
# gets one while it leads the latest slice by more than half of it.
TOP_TRUNK_DELAY_STEP = 25
# The spine's own delay buffers stand by turns at its head and this far
# along the north strip, in um.
TOP_TRUNK_DELAY_REACH = 60
TOP_CTS_SETTINGS = TOP_CTS_BUFFERS TOP_CTS_ROOT_BUFFER TOP_CTS_MAX_SKEW TOP_CTS_SLEW_TARGET TOP_CLOCK_DELAY_BUFFER \
    TOP_CLOCK_BALANCE_TOLERANCE TOP_CLOCK_HOLD_MARGIN TOP_CLOCK_HOP_LIMIT TOP_SCAN_REORDER_WINDOW TOP_TRUNK_ROOT_BUFFER TOP_TRUNK_BUFFER TOP_TRUNK_TAP_BUFFER \
    TOP_TRUNK_PITCH TOP_TRUNK_SPINE_PITCH TOP_TRUNK_TAP_STEP TOP_TRUNK_WIDTH TOP_TRUNK_PIN_OFFSET TOP_TRUNK_BALANCE_ROUNDS TOP_TRUNK_DELAY_STEP TOP_TRUNK_DELAY_REACH

# Routing
TOP_ROUTING_ADJUSTMENT = 0.3
TOP_M6_ADJUSTMENT = 0.1
TOP_M7_ADJUSTMENT = 0.0
TOP_ROUTE_SEED = 1

# Rounds of leaf delay on the routes
# A round adds one buffer, about 20 ps at the slow corner, ahead of each
# early leaf; the top's registers outside the north strip led the mean by
# up to 170 ps on t10a's routes.
TOP_CLOCK_LEAF_ROUNDS = 10
TOP_ROUTE_SETTINGS = TOP_ROUTING_ADJUSTMENT TOP_M6_ADJUSTMENT TOP_M7_ADJUSTMENT TOP_ROUTE_SEED TOP_CLOCK_LEAF_ROUNDS

# Setup and hold repair on the routed database, in ps, and the delay cells
# that hold repair may use besides the buffers
TOP_ECO_HOLD_MARGIN = 5
TOP_ECO_SETUP_MARGIN = 20
TOP_ECO_HOLD_OPTIONS = -hold_missed_only
TOP_ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# After the hold repair, a data pin over the target on the routed wires, in
# ps at SS (the 320 ps limit less the repair's 10%), gets its driver sized
# up, in up to this many rounds.
TOP_ECO_SLEW_TARGET = 288
TOP_ECO_SLEW_ROUNDS = 2
# A slice whose inputs miss on the routed wires gets up to this many delay
# buffers ahead of its clk pin, each about this many ps at SS, while its
# outputs keep more slack than its inputs.
TOP_ECO_SKEW_STEPS = 2
TOP_ECO_SKEW_STEP = 20
# Clock pins above this slew at the slow corner get their driver in SLVT,
# 6 ps under the constraints' 60 ps for the final route's changes
TOP_CLOCK_SLEW_TARGET = 54
# Leaf clock drivers, already in SLVT, whose register clock pins stay above
# this slew at the slow corner are sized up once in the hold repair stage,
# so that the pins keep 6 ps under the constraints' limit of 60 ps
TOP_CLOCK_UPSIZE_TARGET = 54
# Hold buffers on input paths under this setup slack are given back where
# the worst hold through them stays above the second figure, in ps; a
# target of 0 gives none back (release 1.1; trials t79 and t80 used 45 ps
# with 40 and 30 ps)
TOP_ECO_GIVEBACK_SETUP = 0
TOP_ECO_GIVEBACK_HOLD = 30
# A scan lockup latch on a port path whose active edge arrives more than
# this many ps from the mean clock arrival at the registers, at SS, moves to
# the net of its branch nearest the mean (lockup_clock.tcl); sign-off allows
# 47.05 ps, 5% of the period
TOP_LOCKUP_TOLERANCE = 20

# Fill
# Fill goes in after routing, so only the plain fillers are used: the decap
# cells hold M1 shapes that could meet routed M1 wires.
TOP_FILL_CELLS = $(foreach flavour,R L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
TOP_FILL_SETTINGS = TOP_FILL_CELLS
