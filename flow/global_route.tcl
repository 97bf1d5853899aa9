# Global route

set layout $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREAD_COUNT)

# Load both corners
define_corners slow fast
foreach lib $::env(KIT_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(KIT_LIB_FAST) { read_liberty -corner fast $lib }
read_db $layout/5_1_cts.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

# Free scan_en for the repairs
# The functional mode holds it at 0, which would leave the hold of the scan chains unrepaired.
unset_case_analysis [get_ports scan_en]

# Give M8 and M9 a resistance
# The kit leaves both at zero, which stops any analysis that reaches the supply mesh there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep signals on M2 to M7
# M1 holds the cells' own pins and rails, and M8 and M9 carry only the supply mesh that the top feeds.
set signal_layers M2-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25

# Route and report congestion
global_route -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

proc pin_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Measure the macro lead over the registers at the slow corner
proc macro_lead {block} {
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend macros [pin_arrival $pin slow]
    } elseif {1 ni [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      lappend registers [pin_arrival $pin slow]
    }
  }
  expr {[mean $registers] - [mean $macros]}
}

# Trim the macro lead on the routes
# Routed clock wires differ from the placement estimate. Each change of the delay buffers at the
# early root (taken back, resized, or one more) is tried on the routes, and the best one is kept.
set block [ord::get_db_block]
set lead [macro_lead $block]
puts [format "global_route: macros lead by %.1f ps on the routes" $lead]
set box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set pad_place [list [expr {[$box xMax] / 1000.0 + 3.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]

# Find the first cell of the macro branch or of the register tree on the clock pin's net
proc branch_input {side} {
  set net [[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match clk_macro* $name] == ($side eq "macro")} { return "$name/[[$iterm getMTerm] getName]" }
  }
  error "no $side branch on the clock pin's net"
}

proc try_change {change} {
  set block [ord::get_db_block]
  begin_trial
  global_route -start_incremental
  uplevel #0 $change
  global_route -end_incremental
  estimate_parasitics -global_routing
  set lead [macro_lead $block]
  end_trial -undo
  return $lead
}

# List the changes of the early root: each delay buffer taken back or resized, the branch roots
# resized, or one more delay buffer before either branch
proc lead_changes {pad_place} {
  set changes {}
  set roots [list [branch_input macro] [branch_input register]]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clk_*_delay* $name]} {
      lappend changes "unset_dont_touch $name; remove_buffers [list $name]"
      set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L}
    } elseif {[string match clk_macro_root* $name] || "$name/A" in $roots} {
      set sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    } else {
      continue
    }
    foreach cell $sizes {
      if {$cell ne [[$inst getMaster] getName]} {
        lappend changes "unset_dont_touch $name; replace_cell $name $cell; set_dont_touch $name"
      }
    }
  }
  foreach side {macro register} {
    set load [branch_input $side]
    set cell [lindex [split $load /] 0]
    lappend changes [string cat "unset_dont_touch $cell; set_dont_touch \[insert_buffer -buffer_cell BUFx4_ASAP7_75t_L " \
      "-load_pins \[get_pins [list $load]\] -location [list $pad_place] " \
      "-buffer_name clk_${side}_delay -net_name clk_${side}_delay\]; set_dont_touch $cell"]
  }
  return $changes
}

# Keep the best change, twice over
foreach round {1 2} {
  set best {}
  set best_error [expr {abs($lead - 50.0)}]
  if {$best_error <= 5.0} break
  foreach change [lead_changes $pad_place] {
    set error [expr {abs([try_change $change] - 50.0)}]
    if {$error < $best_error - 2.0} {
      set best $change
      set best_error $error
    }
  }
  if {$best eq ""} break
  global_route -start_incremental
  uplevel #0 $best
  global_route -end_incremental
  estimate_parasitics -global_routing
  set lead [macro_lead [ord::get_db_block]]
  puts [format "global_route: macros lead by %.1f ps after %s" $lead $best]
}
set block [ord::get_db_block]
global_route -start_incremental

# Repair timing on the routes
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_grt_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement
puts [format "global_route: macros lead by %.1f ps after repair" [macro_lead [ord::get_db_block]]]

# Check antennas and repair them where the kit has a diode
set antennas [check_antennas -report_file $reports/5_2_grt_antenna.rpt]
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} { lappend diodes [$master getName] }
  }
}
puts "global_route: $antennas antenna violations, diode cells: [llength $diodes]"
if {$antennas > 0} {
  if {![llength $diodes]} { error "antenna violations and no diode cell to repair them" }
  repair_antennas [lindex $diodes 0] -ratio_margin 10
  check_antennas -report_file $reports/5_2_grt_antenna_repaired.rpt
}

# Report
puts [format "global_route: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_design_area

write_db $layout/5_2_grt.odb
