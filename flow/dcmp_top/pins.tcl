# ============================================================================
# pins.tcl : top pins by edge, clk_core at the spine
# ============================================================================

# AXI on the north edge, fill ports on the south, both over the west
# column where their strips stand, and everything else on the west.
# clk_core enters on the west edge at the middle of the spine, where its
# trunk starts. The floorplan places the pins first; once the cells
# have a first placement, the scan stage places them again beside their
# registers, and then onto the frozen pin map below.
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

# Frozen pin map
# From release 1.4 on, the scan stage moves every signal pin to the place
# that the routed top of release 1.3 gave it (pin_map, generated from that
# layout), so that chip integration keeps one pin map while the cells
# change. The floorplan keeps the pins by edge, because the first
# placement follows them even though it leaves them out. The placer takes
# two pins at one place with a warning only, so the map is checked first.
if {[info exists cells_placed] && $cells_placed && $pin_map ne ""} {
  set map_path [file join $flow_dir $design $pin_map]
  set map_file [open $map_path]
  set map_text [read $map_file]
  close $map_file
  set in_map [dict create]
  set places [dict create]
  foreach {line name layer place} [regexp -all -inline -line \
      {^place_pin -pin_name \{(\S+)\}\s+-layer (\S+) -location \{([^\}]*)\}} $map_text] {
    set place "$layer [join $place]"
    if {[dict exists $in_map $name]} {
      error "pin $name stands twice in the pin map $pin_map"
    }
    if {[dict exists $places $place]} {
      error "pins [dict get $places $place] and $name share one place in the pin map $pin_map"
    }
    dict set in_map $name 1
    dict set places $place $name
  }
  source $map_path
  foreach name [ports_matching *] {
    if {![dict exists $in_map $name]} {
      error "pin $name is not in the pin map $pin_map"
    }
  }
}
