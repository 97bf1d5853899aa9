# Power grid

set out $::env(LAYOUT_DIR)
read_db $out/2_1_pins.odb
set block [ord::get_db_block]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and the M5 to M9 straps over the core
# M6 stays narrow and sparse because the loader's write bus crosses the west macros on it. M8 runs at
# half the M9 pitch, so that a bump's 16 um pad always covers an M8 crossing of its own net and no
# M5 or M7 strap runs more than 5.4 um to the next M8 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4 -extend_to_boundary

# Join the layers, spacing the cuts from M6 up as the rule deck needs
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macros' M4 supply pins with M5 straps, joined to the core's M6 straps above them.
# On the window pin edges the halo spans the keep-out, so that no core strap takes the tracks on
# which the read pins turn. Elsewhere it stays inside the rows' cut, so that the last rail beside a
# macro still meets a core strap.
set keepout 0.0
foreach blockage [$block getBlockages] {
  set keepout [expr {max($keepout, [ord::dbu_to_microns [[$blockage getBBox] dx]])}]
}
set halo 0.54
foreach {name cells orients halos} [list \
  windows_east fakeram7_64x256 {MY R180} [list $halo $halo $keepout $halo] \
  windows_west fakeram7_64x256 {R0 MX} [list $keepout $halo $halo $halo] \
  template fakeram7_128x64 {R0 MX MY R180} [list $halo $halo $halo $halo]] {
  define_pdn_grid -macro -name $name -cells $cells -orient $orients -halo $halos -voltage_domains CORE \
    -grid_over_boundary
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.08
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $out/2_pdn.odb
write_def $out/2_pdn.def
