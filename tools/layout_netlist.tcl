# Layout netlist

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "layout netlist: wrote $::env(NETLIST_OUT)"
