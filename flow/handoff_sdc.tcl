# Clock arrival for the stand-alone SDC

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set label "handoff_sdc: $mode $corner"
set start [clock seconds]

# Read the corner
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
puts "$label read in [expr {[clock seconds] - $start}] s"

# Read the project constraints
# Declare the clock tree built, as sign-off does, so that their budgets count from the reference register. In
# shift mode they pick that register while scan_en is still held at the port (see below), so the port slacks
# reported there differ slightly from sign-off's and are only recorded.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(HANDOFF_PROJECT_SDC)
set_propagated_clock [all_clocks]

# Hold shift at the SE pins
# With scan_en held at 1, OpenSTA drops each clock gate's rising clock arc and the gated registers would drop
# out of the mean, so hold the flops' SE at 1 and the gates' SE at 0 instead, as the stand-alone SDC does.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set flops [get_cells -filter "ref_name =~ SDFH*" *]
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "$label held at the SE pins of [llength $flops] scan flops and [llength $gates] clock gates"
}

# Check every register's clock
set registers [all_registers -clock_pins]
set unclocked 0
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} { incr unclocked }
}
puts "$label registers [llength $registers] unclocked $unclocked"
if {$unclocked > 0} {
  puts "$label FAIL  $unclocked register clock pins see no clock"
  exit 1
}

# Measure the arrivals
# The timer counts a budget with a reference pin from that register's late arrival in setup and from its early
# arrival in hold, not from the mean between them, so the stand-alone SDC takes those two.
set mean [mean_clock_arrival clk]
set reference [lindex [at_mean_arrival clk] end]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
puts [format "%s arrival %.3f early %.3f late %.3f reference %s" $label $mean $early $late [get_full_name $reference]]

# Report the worst port paths
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {side delay} {setup max hold min} {
  set figures {}
  foreach {group points port} [list input [list -from $inputs] startpoint output [list -to $outputs] endpoint] {
    set ends [find_timing_paths {*}$points -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "$label FAIL  no $group path in $side"
      exit 1
    }
    set end [lindex $ends 0]
    lappend figures $group [format %.3f [get_property $end slack]] [get_full_name [get_property $end $port]]
  }
  puts "$label reference $side [join $figures { }]"
}
puts "$label done in [expr {[clock seconds] - $start}] s"
