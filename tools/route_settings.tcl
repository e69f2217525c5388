# Global route repair settings of laypnr

# Widen the late long nets
# The upper slices' ingress crosses the lower row on M7 with no room for a
# repeater over the slice, about 150 um in one wire. laypnr's setup repair
# on global routes may give such a net twice the least width and free
# neighbour tracks, which roughly halves its resistance.
set_opt_config -wide_late_nets 2

# Leave out the cures against switching neighbours
# On the global routes laypnr's repair_design buffered 5,796 nets into or
# over the slices for sharper edges, 9,769 buffers, and took the worst slack
# from -288 ps to -773 ps. No limit of the project asks for these cures, and
# sign-off times no crosstalk.
set_signoff_parts -noise_cures 0

# Keep the parasitics of a route that still has faults
# laypnr's extraction drops everything when the route has shorts or opens,
# and the top's route is not clean yet. The faults stay in the routing
# report and in sign-off's checks; the timing is then read on the wires
# as they are.
set extraction_options -allow_connection_faults
