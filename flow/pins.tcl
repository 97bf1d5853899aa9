# Pins

set out $::env(LAYOUT_DIR)
read_db $out/1_floorplan.odb
set block [ord::get_db_block]

# Order the ports north to south
set ports [lmap port [$block getBTerms] { $port getName }]
set order {}
foreach pattern {mv_* cmd_* clk rst_n ref_* nbr_* scan_*} {
  set group [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  if {![llength $group]} {
    error "pins: no port matches $pattern"
  }
  lappend order {*}$group
}
if {[llength $order] != [llength $ports]} {
  error "pins: [expr {[llength $ports] - [llength $order]}] ports fit no group"
}

# Spread them evenly along the core's height on the west edge, taking the pin layers in turn
set core [$block getCoreArea]
set top [ord::dbu_to_microns [$core yMax]]
set pitch [expr {[ord::dbu_to_microns [$core dy]] / [llength $order]}]
set index 0
foreach name $order {
  set layer [lindex $::env(PIN_LAYERS) [expr {$index % [llength $::env(PIN_LAYERS)]}]]
  set y [expr {$top - ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}
puts [format "pins: %d pins on the west edge at %.3f um" [llength $order] $pitch]

# Save the pins
write_db $out/2_1_pins.odb
write_def $out/2_1_pins.def
