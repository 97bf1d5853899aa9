# Clock tree

set layout $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREAD_COUNT)

# Load both corners
define_corners slow fast
foreach lib $::env(KIT_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(KIT_LIB_FAST) { read_liberty -corner fast $lib }
read_db $layout/4_dpl.odb
set ::SIGNOFF_MODE func
read_sdc $::env(DESIGN_SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5
# The kit's clock value (51 ohm/um) is far above M5, where the trunks run, and would overstate the tree.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_port $::env(CLOCK_PORT)
set macro_lead 50.0
set lead_tolerance 8.0
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc pin_name {iterm} { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }

proc pin_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc macro_arrivals {iterms scene} { lmap iterm $iterms { pin_arrival [get_pins [pin_name $iterm]] $scene } }

# Average the register clock pins, without macros and clock gates
proc register_mean {block scene} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend times [pin_arrival $pin $scene]
  }
  mean $times
}

# Take the macros off the clock
# The tree builder would put the macros on a branch of their own with an arbitrary offset, so they
# get their own balanced branch after the register tree, with the lead set by delay buffers.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [get_pins [pin_name $iterm]]]} continue
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins { $iterm disconnect }
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Build the register tree
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -no_inverters -max_skew 20
set ::clock_tree_built 1

# Build the macro branch from the clock pin
set port_net [[$block findBTerm $clock_port] getNet]
set register_roots [lmap iterm [$port_net getITerms] { pin_name $iterm }]
foreach iterm $macro_pins { $iterm connect $port_net }
set pin_box [[$block findBTerm $clock_port] getBBox]
set root_place [list [expr {[$pin_box xMax] / 1000.0 + 3.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]]
set macro_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins [lmap iterm $macro_pins { pin_name $iterm }]] \
  -location $root_place -buffer_name clk_macro_root -net_name clk_macro]
set macro_net [[[$block findInst [get_full_name $macro_root]] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [$macro_net getName] -buf_list $tree_buffers -no_inverters -max_skew 10
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Set the lead with delay buffers at the early root
# Padding stops at the lead nearest the target, taking back a buffer that overshoots by more.
set macro_input [list "[get_full_name $macro_root]/A"]
set register_input $register_roots
set delay_buffers {}
set last_error {}
while {1} {
  set register_mean [register_mean $block slow]
  set error [expr {$register_mean - [mean [macro_arrivals $macro_pins slow]] - $macro_lead}]
  puts [format "cts: registers at %.1f ps, macros lead by %.1f ps with %d delay buffers" \
    $register_mean [expr {$error + $macro_lead}] [llength $delay_buffers]]
  if {abs($error) <= $lead_tolerance || [llength $delay_buffers] >= 16} break
  if {$last_error ne "" && $error * $last_error < 0} {
    if {abs($last_error) < abs($error)} {
      remove_buffers [list [lindex $delay_buffers end]]
      set delay_buffers [lrange $delay_buffers 0 end-1]
      estimate_parasitics -placement
      puts [format "cts: last delay buffer taken back, lead %.1f ps" [expr {$last_error + $macro_lead}]]
    }
    break
  }
  if {$error > 0} {
    set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $macro_input] \
      -location $root_place -buffer_name clk_macro_delay -net_name clk_macro_delay]
    set macro_input [list "[get_full_name $pad]/A"]
  } else {
    set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $register_input] \
      -location $root_place -buffer_name clk_register_delay -net_name clk_register_delay]
    set register_input [list "[get_full_name $pad]/A"]
  }
  lappend delay_buffers $pad
  set last_error $error
  estimate_parasitics -placement
}
set_dont_touch [concat [list $macro_root] $delay_buffers]

# Source the constraints again so that port budgets follow the tree
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Free scan_en for the repairs
# The functional mode holds it at 0, which would leave the hold of the scan chains unrepaired.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
# The hold margin keeps the macro inputs clear of their 50 ps hold as the wires become real.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement
estimate_parasitics -placement

# Report the tree in the functional mode
set_case_analysis 0 [get_ports scan_en]
set text ""
foreach scene {slow fast} {
  set registers [register_mean $block $scene]
  set macros [macro_arrivals $macro_pins $scene]
  append text [format "register_latency_mean %s %.1f\n" $scene $registers]
  append text [format "macro_latency %s %.1f %.1f\n" $scene [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  append text [format "macro_lead %s %.1f\n" $scene [expr {$registers - [mean $macros]}]]
}
foreach line [split [string trim $text] \n] { puts "cts: $line" }
set file [open $reports/5_1_cts_clock.rpt w]
puts -nonewline $file $text
close $file
report_clock_latency -scene slow >> $reports/5_1_cts_clock.rpt
report_clock_latency -scene fast >> $reports/5_1_cts_clock.rpt
puts [format "cts: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

write_db $layout/5_1_cts.odb
write_def $layout/5_1_cts.def
