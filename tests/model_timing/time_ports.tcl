# Port timing of the harness

# Read the libraries and the block as a model or as its netlist
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
if {$::env(BLOCK_VIEW) eq "model"} {
  read_liberty $::env(BLOCK_MODEL)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(HARNESS)
link_design dmvr_harness
if {$::env(BLOCK_VIEW) eq "netlist"} {
  read_spef -path u_dmvr $::env(BLOCK_SPEF)
  read_spef $::env(HARNESS_SPEF)
}

# Clock and margins of the mode
# Both modes share the uncertainty and the derates, and differ in the period and the scan enable.
set mode $::env(TIMING_MODE)
set period [dict get {func 943 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram7_128x64]

# Measure the window that scan_en needs
# The models have no arc on scan_en, which both timed modes hold constant, so the netlist view gives the
# time it needs before and after a clock edge at the pin, from an input delay of zero, before the case
# analysis holds it at 0.
if {$::env(BLOCK_VIEW) eq "netlist" && $mode eq "func"} {
  set_input_delay 0 -clock clk [get_ports scan_en]
  # Read each slack before the next search, which frees the path ends of the last one
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "time_ports: FAIL  no $delay path from scan_en"
      exit 1
    }
    lappend slacks [get_property [lindex $ends 0] slack]
  }
  set before [expr {$period - [lindex $slacks 0]}]
  set after [expr {-[lindex $slacks 1]}]
  puts [format "time_ports: scan_en must settle %.1f ps before a clock edge at the pin and hold %.1f ps after it" $before $after]
}

# Hold the mode
# In shift mode the netlist's scan flops are held at their SE pins rather than at the port, because a clock
# gate whose SE is held at 1 passes no edge in the timer, which would leave the gated chains untimed.
if {$mode eq "shift" && $::env(BLOCK_VIEW) eq "netlist"} {
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  puts "time_ports: shift mode held at the SE pins of [llength $flops] scan flops"
} else {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# Take the derate off the model's own arcs for the self-test
# The models carry delays without on-chip variation, so a model timed without the derate is too fast.
if {$::env(BLOCK_VIEW) eq "model" && $::env(MODEL_DERATE) eq "off"} {
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */dmvr]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */dmvr]
}

# Write the worst setup and hold slack through each port pin
set out [open $::env(PORT_SLACKS) w]
puts $out "pin,direction,setup_ps,hold_ps"
set count 0
foreach pin [get_pins u_dmvr/*] {
  set name [get_full_name $pin]
  regsub {^u_dmvr/} $name {} name
  if {$name in {clk scan_en}} { continue }
  set direction [get_property $pin direction]
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend slacks none
    } else {
      lappend slacks [format %.2f [get_property [lindex $ends 0] slack]]
    }
  }
  puts $out "$name,$direction,[join $slacks ,]"
  incr count
}
close $out
puts "time_ports: $::env(BLOCK_VIEW) view, $mode mode, $count port pins written to $::env(PORT_SLACKS)"

exit
