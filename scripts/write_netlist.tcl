# Netlist from a database

set database $::env(DATABASE)
set netlist $::env(NETLIST)

# Read the layout
puts "netlist: reading $database"
read_db $database

# Write the netlist
write_verilog $netlist
puts "netlist: wrote $netlist"
