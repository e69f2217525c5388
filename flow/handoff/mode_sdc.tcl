# Constraints of one mode

set corners {slow fast}
source $::env(MODE_SETUP)
set mode $::env(MODE)
read_db $::env(MODE_LAYOUT)
read_spef $::env(MODE_SPEF)

# Read the constraints in the mode on the final clock tree
# Port delays count from the register nearest the mean clock arrival, which
# is chosen here with both corners and the extracted wires loaded.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write them out resolved
write_sdc $::env(MODE_FILE)
puts "mode constraints: $mode in $::env(MODE_FILE)"
