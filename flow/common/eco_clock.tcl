# ============================================================================
# eco_clock.tcl : clock slew repair on sign-off's parasitics
# ============================================================================

# The tree stage judges its nets on the placement's estimate, which read
# the top's longest tree nets up to 11 ps faster than the extraction of the
# routed layout (run 009: 42.5 ps estimated, 53.7 ps extracted, on a net
# whose loads lay 93 um from its driver). Here the routed layout is read
# with the extract stage's parasitics, and every clock net above the leaves
# whose slew at SS passes the level's aim (eco_clock_slew_aim_ps) gets a
# buffer, the strongest of the tree's, halfway between its driver and the
# middle of its loads, or two, one for each half of its loads when they
# are four or more or spread wide. The changed
# nets are routed again, and the layout goes through the extraction once
# more before the repair of slew, load and hold (eco.tcl), which then sees
# the new latencies.
set ::env(FLOW_CORNERS) SS
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] repair.tcl]
source tools/route_hook.tcl
source [file join [file dirname [info script]] eco_common.tcl]
open_stage routed
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set spef  [flow_env FLOW_SPEF build/$design/routed.spef]

# The port budgets follow the built tree, so the parasitics come first
read_parasitics $spef
read_constraints
set_wire_values
read_parasitics $spef

proc clock_nets_over_aim {aim} {
  set found {}
  set worst 0.0
  dict for {name entry} [clock_tree_nets] {
    lassign $entry net tree_loads sinks
    set driver [net_driver $net]
    if {![llength $tree_loads] || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $aim} {
      lappend found $net
      puts [format "clock net %s: %.1f ps at SS, over the aim of %.1f ps" [$net getName] $slew $aim]
    }
  }
  return [list $found $worst]
}

# A net with several loads spread around its driver is split across the
# wider spread of its loads, and each half gets a buffer of its own at its
# centre: on the top a single buffer halfway to seven leaf buffers over
# 40 um took the net from 49.8 ps to no better than 49.4 ps (run 010).
proc centre_of {iterms} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double($dbu) / [llength $iterms]}]
    set y [expr {$y + $load_y / double($dbu) / [llength $iterms]}]
  }
  return [list $x $y]
}

proc load_halves {loads split_um} {
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set places {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend places [list $iterm $x $y]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set spread_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set spread_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $loads] < 4 && max($spread_x, $spread_y) <= $split_um} {
    return [list $loads]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A half of one load gets its buffer halfway from the driver to that load
proc half_place {driver half} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [centre_of $half] x y
  if {[llength $half] > 1} {
    return [list $x $y]
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  return [list [expr {($x + $driver_x / double($dbu)) / 2.0}] [expr {($y + $driver_y / double($dbu)) / 2.0}]]
}

lassign [clock_nets_over_aim $eco_clock_slew_aim_ps] over worst
figure eco_clock_slew_max_ps_before [format %.1f $worst]
figure eco_clock_nets_over_aim      [llength $over]

if {[llength $over] > 0} {
  set before [net_pins $block]
  remove_fillers
  global_route -start_incremental
  foreach net $over {
    set driver [net_driver $net]
    set loads [lsearch -all -inline -not [$net getITerms] $driver]
    set halves [load_halves $loads $eco_clock_split_um]
    if {[llength $halves] == 2} {
      foreach half $halves {
        insert_buffer -load_pins [lmap iterm $half {sta_pin $iterm}] -buffer_cell [lindex $clock_tree_buffers end] \
          -location [half_place $driver $half] -buffer_name clkbuf_eco -net_name clknet_eco
      }
      continue
    }
    lassign [centre_of $loads] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set middle [list [expr {($x + $driver_x / double($dbu)) / 2.0}] [expr {($y + $driver_y / double($dbu)) / 2.0}]]
    insert_buffer -net [$net getName] -buffer_cell [lindex $clock_tree_buffers end] -location $middle \
      -buffer_name clkbuf_eco -net_name clknet_eco
  }
  legal_placement
  check_placement -verbose
  reroute_changed $block $before eco_clock
  refill
} else {
  figure eco_clock_nets_rerouted 0
}

check_supplies
check_macros
report_cell_figures
save_stage clocked
