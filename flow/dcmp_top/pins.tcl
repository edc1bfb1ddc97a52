# ============================================================================
# pins.tcl : top pins by edge, clk_core at the spine
# ============================================================================

# AXI on the north edge, fill ports on the south, both over the west
# column where their strips stand, and everything else on the west.
# clk_core enters on the west edge at the middle of the spine, where its
# trunk starts. The floorplan places the pins first; once the cells
# have a first placement, the scan stage places them again beside their
# registers.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The spine lies between the pin edges of the two rows of lanes
set spine_bottom {}
set spine_top {}
set lanes_x0 {}
foreach lane [insts_in_order $lane_master] {
  set box [$lane getBBox]
  lappend lanes_x0 [$box xMin]
  if {[$lane getOrient] eq "R0"} {
    lappend spine_bottom [$box yMax]
  } else {
    lappend spine_top [$box yMin]
  }
}
set spine_middle [expr {([tcl::mathfunc::max {*}$spine_bottom] + [tcl::mathfunc::min {*}$spine_top]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
place_pin -pin_name $clock_port -layer [lindex $pin_layers_horizontal 0] -location [list 0 $spine_middle] -force_to_die_boundary
set column_x1 [expr {[tcl::mathfunc::min {*}$lanes_x0] / double([[ord::get_db_tech] getDbUnitsPerMicron]) - $lane_keepout}]
set_io_pin_constraint -pin_names [ports_matching $north_ports] -region top:0-$column_x1
set_io_pin_constraint -pin_names [ports_matching $south_ports] -region bottom:0-$column_x1
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact [ports_matching $west_ports] $clock_port] -region left:*
place_pins \
  -hor_layers       $pin_layers_horizontal \
  -ver_layers       $pin_layers_vertical \
  -corner_avoidance $pin_corner_space
