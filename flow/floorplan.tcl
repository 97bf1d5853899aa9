# Floorplan

set out $::env(LAYOUT_DIR)

# Read the kit and the netlist
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEF) $::env(KIT_MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core at the target utilization, long edge west
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set sites [expr {round(sqrt($core_target / $aspect) / $site_width)}]
set rows [expr {round($sites * $site_width * $aspect / $row_height)}]

# Keep the outline frozen at RTL freeze, which the 52% rule gave for the frozen netlist
if {$::env(CORE_SITES) ne "" && $::env(CORE_ROWS) ne ""} {
  puts [format "floorplan: the 52%% rule gives %d rows of %d sites; the frozen outline is %d rows of %d sites" \
    $rows $sites $::env(CORE_ROWS) $::env(CORE_SITES)]
  set sites $::env(CORE_SITES)
  set rows $::env(CORE_ROWS)
}

# Keep a margin of eight rows, which is also a whole number of sites and M4 tracks
set margin [expr {8 * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites -core_space $margin
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites, utilization %.2f%%" \
  $core_width $core_height $rows $sites [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the window macros
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {l([01])([ab])_(lo|hi)} [$inst getName] -> reference bank half]} {
    error "floorplan: unexpected window macro [$inst getName]"
  }
  dict set windows $reference$bank$half $inst
}
if {[dict size $windows] != 8} {
  error "floorplan: found [dict size $windows] window macros, expected 8"
}
set window_master [[dict get $windows 0alo] getMaster]
set window_width [microns [$window_master getWidth]]
set window_height [microns [$window_master getHeight]]

# Put the east column flush with the core edge. The rest is split 55 to 45 between the west region, which
# holds the loader, command decoder, template path and vector output, and the spine between the columns.
set free_width [expr {$core_width - 2 * $window_width}]
set west_width [snap_down [expr {0.55 * $free_width}] $site_width]
set column_x(lo) [expr {$core_x + $west_width}]
set column_x(hi) [expr {$core_x + [snap_down [expr {$core_width - $window_width}] $site_width]}]

# Find a row for a macro at or beyond the wanted height on which its M4 pins lie on tracks
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [microns [lindex $m4_tracks 0]]
set m4_pitch [expr {[microns [lindex $m4_tracks 1]] - $m4_origin}]

proc macro_row {master orient wanted step} {
  global core_y row_height m4_origin m4_pitch
  set pin [[$master findMTerm {rd_out[0]}] getBBox]
  set pin_y [expr {([microns [$pin yMin]] + [microns [$pin yMax]]) / 2}]
  if {$orient in {MX R180}} {
    set pin_y [expr {[microns [$master getHeight]] - $pin_y}]
  }
  set rows [expr {($wanted - $core_y) / $row_height}]
  set row [expr {$step > 0 ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  for {set tries 0} {$tries < 16} {incr tries} {
    set y [expr {$core_y + $row * $row_height}]
    set offset [expr {fmod($y + $pin_y - $m4_origin, $m4_pitch)}]
    if {$offset < 1e-4 || $m4_pitch - $offset < 1e-4} {
      return $y
    }
    set row [expr {$row + $step}]
  }
  error "floorplan: no row puts [$master getName] pins on M4 tracks"
}

# Stack L0 from the north edge and L1 from the south edge, bank A above bank B
set window_y(0a) [macro_row $window_master MY [expr {$core_y + $core_height - $window_height}] -1]
set window_y(0b) [macro_row $window_master R180 [expr {$window_y(0a) - $window_height}] -1]
set window_y(1b) [macro_row $window_master R180 $core_y 1]
set window_y(1a) [macro_row $window_master MY [expr {$window_y(1b) + $window_height}] 1]

# Turn the west column's pins east and flip bank B so that the read pins of each pair meet
set orientation(alo) MY
set orientation(blo) R180
set orientation(ahi) R0
set orientation(bhi) MX

foreach key [lsort [dict keys $windows]] {
  lassign [split $key ""] reference bank
  set half [string range $key 2 end]
  set inst [dict get $windows $key]
  place_macro -macro_name [$inst getName] -location [list $column_x($half) $window_y($reference$bank)] \
    -orientation $orientation($bank$half) -exact
  $inst setPlacementStatus FIRM
}

# Place the template macro in the west region, level with the neighbor pins, pins east
set template [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set inst
}] 0]
if {$template eq ""} {
  error "floorplan: template macro not found"
}
set template_width [microns [[$template getMaster] getWidth]]
set template_height [microns [[$template getMaster] getHeight]]

# Find the share of the west edge that the neighbor pins take, as pins.tcl lays them north to south
set signal_ports [lmap port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  $port getName
}]
set ahead [llength [lsearch -all -regexp $signal_ports {^(mv_|cmd_|clk$|rst_n$|ref_)}]]
set neighbors [llength [lsearch -all -glob $signal_ports nbr_*]]
set neighbor_center [expr {$core_y + $core_height * (1.0 - ($ahead + $neighbors / 2.0) / [llength $signal_ports])}]
set template_x [expr {$core_x + [snap_down [expr {($west_width - $template_width) / 2}] $site_width]}]
set template_y [macro_row [$template getMaster] MY [expr {$neighbor_center - $template_height / 2}] -1]
place_macro -macro_name [$template getName] -location [list $template_x $template_y] -orientation MY -exact
$template setPlacementStatus FIRM

# Report where the macros landed
foreach inst [concat [dict values $windows] $template] {
  set box [$inst getBBox]
  puts [format "floorplan: %-34s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Keep cells off the window pin edges. The 512 read pins of a pair leave on M4 and turn onto M3 or M5,
# half north and half south, so that each track serves two; the keep-out is as deep as 256 such tracks.
set m3_pitch [microns [[[ord::get_db_tech] findLayer M3] getPitch]]
set m5_pitch [microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set read_pins [llength [lsearch -all -glob [lmap term [$window_master getMTerms] { $term getName }] rd_out*]]
set keepout [snap_up [expr {$read_pins / (1.0 / $m3_pitch + 1.0 / $m5_pitch)}] $site_width]
puts [format "floorplan: pin-edge keep-out %.3f um" $keepout]

# Remove the rows under the keep-outs too, so that no rails and grid vias stand in the pins' way
proc cut_rows_across {x0 y0 x1 y1} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$site getWidth]
    set left [expr {($x0 - [$box xMin]) / $step}]
    set right_x [expr {[$box xMin] + (($x1 - [$box xMin] + $step - 1) / $step) * $step}]
    set right [expr {([$box xMax] - $right_x) / $step}]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [$box yMin]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $origin_y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right $step
    }
    odb::dbRow_destroy $row
  }
}

# Span each pair and its halo, and run on to the core edge beyond it
set halo 1.08
set pair_span(0) [list [expr {$core_y + [snap_down [expr {$window_y(0b) - $halo - $core_y}] $row_height]}] \
  [expr {$core_y + $core_height}]]
set pair_span(1) [list $core_y \
  [expr {$core_y + [snap_up [expr {$window_y(1a) + $window_height + $halo - $core_y}] $row_height]}]]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach half {lo hi} {
  if {$half eq "lo"} {
    set x0 [expr {$column_x(lo) + $window_width}]
    set x1 [expr {$x0 + $keepout}]
  } else {
    set x1 $column_x(hi)
    set x0 [expr {$x1 - $keepout}]
  }
  foreach reference {0 1} {
    lassign $pair_span($reference) y0 y1
    create_blockage -region [list $x0 $y0 $x1 $y1]
    cut_rows_across [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

# Cut rows around the macros and place taps. Row pieces under 14 um are dropped, since they would get none.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Save the floorplan
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
