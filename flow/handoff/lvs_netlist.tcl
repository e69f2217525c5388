# Netlist for LVS

set_thread_count $::env(NETLIST_THREADS)
read_db $::env(NETLIST_LAYOUT)

# Write every placed cell with its supply pins
# Fill, tap and decap cells stay in, since LVS compares them with the layout.
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
puts "lvs netlist: wrote $::env(NETLIST_FILE)"
