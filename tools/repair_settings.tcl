# Repair settings of laypnr

# Spend area for period
# The top's strips are far from full, so laypnr's default price of area
# against period stops the repair long before room runs short.
set_opt_config -area_per_period 20

# Close what is within reach
# The core reset into the ingress ready outputs misses by far, and laypnr
# otherwise repairs no further than that worst end.
set_opt_config -close_reachable 1

# Repair at high effort
# At normal effort laypnr took the top's target for out of reach after the
# first passes and stopped with the worst slack at -129 ps. High effort took
# the same database to -57 ps in a minute.
set_effort high
