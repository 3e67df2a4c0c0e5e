# Placed netlist for the equivalence check

read_db $::env(ODB_FILE)

# Leave out the taps, which have no logic
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
puts "Netlist: wrote $::env(NETLIST_FILE)"
