# Stand-alone SDC timing

set mode $::env(ALONE_MODE)
set corner $::env(ALONE_CORNER)
set label "time_alone: $mode $corner"
set start [clock seconds]

# Read the corner and the SDC
foreach lib $::env(ALONE_LIBS) { read_liberty $lib }
read_verilog $::env(ALONE_NETLIST)
link_design $::env(ALONE_TOP)
read_spef $::env(ALONE_SPEF)
read_sdc $::env(ALONE_SDC)
puts "$label read $::env(ALONE_SDC) in [expr {[clock seconds] - $start}] s"

# Count unconstrained ends
sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set lines [lmap line [split [string trim $text] \n] { if {$line eq ""} continue; set line }]
set listed 0
if {[llength $lines] == 0} {
  set counted 0
} elseif {[regexp {^Warning: There (?:are (\d+) unconstrained endpoints|is (1) unconstrained endpoint)\.$} \
            [lindex $lines 0] -> many one]} {
  set counted [expr {$many ne "" ? $many : $one}]
  set listed [expr {[llength $lines] - 1}]
} else {
  puts "$label FAIL  unread check_setup line: [lindex $lines 0]"
  exit 1
}
if {$listed != $counted} {
  puts "$label FAIL  check_setup counts $counted unconstrained endpoints and lists $listed"
  exit 1
}
foreach line [lrange $lines 1 5] { puts "$label unconstrained [string trim $line]" }

# Count them again by slack
# A data pin of a setup check, or an output, whose setup slack is infinite has no clocked path; the timer's
# other ends, such as unloaded macro outputs, check nothing, and a pin held constant is no end.
proc checked {pin} {
  if {[$pin is_top_level_port]} { return [expr {[get_property $pin direction] eq "output"}] }
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "setup"} { set found 1 }
  }
  $edges finish
  return $found
}
set open 0
foreach end [sta::endpoints] {
  if {[sta::pin_sim_logic_value $end] in {0 1} || ![checked $end]} continue
  set slack [get_property $end slack_max]
  if {$slack eq "" || abs($slack) > 1e6} { incr open }
}
puts "$label unconstrained check_setup $counted ends $open"

# Report the worst paths
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {side delay} {setup max hold min} {
  set figures {}
  foreach {group points pin} [list all {} endpoint input [list -from $inputs] startpoint output [list -to $outputs] endpoint] {
    set worst ""
    foreach end [find_timing_paths {*}$points -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} {
      puts "$label FAIL  no $group path in $side"
      exit 1
    }
    lappend figures $group [format %.3f [get_property $worst slack]] [get_full_name [get_property $worst $pin]]
  }
  puts "$label $side [join $figures { }]"
}
puts "$label done in [expr {[clock seconds] - $start}] s"
