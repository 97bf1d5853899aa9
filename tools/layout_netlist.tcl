# Layout netlist

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
puts "layout netlist: wrote $::env(LAYOUT_NETLIST)"
