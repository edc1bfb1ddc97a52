# ============================================================================
# steps.tcl : top legal placement and clock trunk
# ============================================================================

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Repair puts buffers along the wires that cross a row of lanes between the
# spine and a strip, over the lanes and in the blocked channels. Legal
# placement would move each to the nearest free row, the spine where the
# strip is fenced, up to 150 um, and a chain of them then crossed the row
# again and again, which cost some runs 200 ps. Such a cell goes instead to
# the edge of the row on the side that its signal comes from, so that the
# wire crosses once, from the last buffer.
proc lane_rows {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [$box yMin]
    if {[dict exists $rows $key]} {
      lassign [dict get $rows $key] x0 y0 x1 y1
      dict set rows $key [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] $y1]
    } else {
      dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [dict values $rows]
}

proc row_under {inst rows} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $row
    }
  }
  return ""
}

# Height of the place that drives a cell's first input, through drivers that
# stand over a row of lanes themselves
proc source_y {inst rows depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      if {![[$driver getMaster] isBlock] && $depth < 50 && [row_under $driver $rows] ne ""} {
        return [source_y $driver $rows [expr {$depth + 1}]]
      }
      set box [$other getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return ""
}

# Buffers that repair puts into a strip join no group, so legal placement
# would move them out of the fence, up to 150 um into the spine, which cost
# the crossing paths about 160 ps. They join the strip in which they stand.
proc join_strips {block} {
  set joined 0
  foreach strip {north_strip south_strip} {
    set group [$block findGroup $strip]
    set boxes [[$block findRegion $strip] getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![is_std_cell $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  return $joined
}



# Legal placement for every stage of the top. The strips' fences hold
# their members through placement only, so repair cells join a strip only
# while its fence stands.
proc legal_placement {} {
  set block [ord::get_db_block]
  set rows [lane_rows $block]
  set keepout [expr {round($::lane_keepout * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set moves {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![is_std_cell $inst]} {
      continue
    }
    set row [row_under $inst $rows]
    if {$row eq ""} {
      continue
    }
    set from [source_y $inst $rows 0]
    if {$from eq ""} {
      continue
    }
    lassign $row x0 y0 x1 y1
    lassign [$inst getLocation] x y
    if {$from > ($y0 + $y1) / 2} {
      lappend moves $inst $x [expr {$y1 + $keepout}]
    } else {
      lappend moves $inst $x [expr {$y0 - $keepout - [[$inst getMaster] getHeight]}]
    }
  }
  foreach {inst x y} $moves {
    $inst setLocation $x $y
  }
  set joined 0
  if {[$block findGroup north_strip] ne "NULL"} {
    set joined [join_strips $block]
  }
  detailed_placement
  return [list [expr {[llength $moves] / 3}] $joined]
}

# ----------------------------------------------------------------------------
# Clock trunk and taps
# ----------------------------------------------------------------------------

# Tap points on the spine's centre line, one under each column of lanes at
# the lanes' clock pins and one in the west column, which holds the strips.
# Each tap takes the clk_core sinks of its part of the die, and a column's
# tap also takes the clock pins of its lanes.
proc clock_taps {block net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows [lsort -integer -index 1 [lane_rows $block]]
  set y [expr {([lindex $rows 0 3] + [lindex $rows end 1]) / 2.0 / $dbu}]

  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::lane_master} {
      dict lappend columns [[$inst getBBox] xMin] $inst
    }
  }
  set starts [lsort -integer [dict keys $columns]]
  set channel [expr {[lindex $starts 1] - [[[lindex [dict get $columns [lindex $starts 0]] 0] getBBox] xMax]}]

  set taps {}
  foreach start $starts {
    set lanes [lmap inst [dict get $columns $start] {$inst findITerm $::clock_port}]
    set pin [[lindex $lanes 0] getBBox]
    lappend taps [dict create name [[lindex [dict get $columns $start] 0] getName] \
                    x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] y $y lanes $lanes sinks {}]
  }

  # The west tap stands one lane pitch west of the first column's, so that
  # the taps are evenly spaced and every edge of the branches has a twin
  # of its own length, not only the same wire in total. A west column too
  # narrow for that takes its tap at its middle.
  set core [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set west [expr {2 * [dict get [lindex $taps 0] x] - [dict get [lindex $taps 1] x]}]
  if {$west < $core} {
    set west [expr {($core + [lindex $starts 0] / double($dbu)) / 2.0}]
  }
  set taps [linsert $taps 0 [dict create name west x $west y $y lanes {} sinks {}]]

  # A sink west of the lanes belongs to the west tap, and any other to the
  # column whose lanes, with half a channel on each side, stand over it
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x
    set index [expr {$x < [lindex $starts 0] ? 0 : 1}]
    foreach start [lrange $starts 1 end] {
      if {$x < $start - $channel / 2} {
        break
      }
      incr index
    }
    dict lappend sinks $index [get_full_name [sta_pin $iterm]]
  }
  dict for {index pins} $sinks {
    lset taps $index [dict replace [lindex $taps $index] sinks $pins]
  }
  return $taps
}

# One buffer of the trunk or its branches, driving the given pins
proc clock_stage {pins x y name} {
  set buffer [insert_buffer -buffer_cell $::clock_trunk_buffer -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name clknet_[string map {clk_ ""} $name]]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

proc stage_input_pin {inst} {
  return [get_full_name [sta_pin [tree_input $inst]]]
}

# The branches from the centre to the taps form a binary tree along the
# spine. Each node stands halfway between the outermost taps below it, so
# that every tap lies the same length of wire from the centre, and every
# edge at one depth is cut into as many stages as the longest of them
# needs, so that every tap lies the same number of buffers from the centre.
proc branch_node {taps} {
  return [expr {([dict get [lindex $taps 0] x] + [dict get [lindex $taps end] x]) / 2.0}]
}

proc branch_parts {taps} {
  set half [expr {([llength $taps] + 1) / 2}]
  return [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]]
}

# Stages of each depth, from the longest edge at that depth
proc branch_stages {taps depth stages} {
  set node [branch_node $taps]
  foreach part [branch_parts $taps] {
    set count [expr {max(1, int(ceil(abs([branch_node $part] - $node) / $::clock_trunk_span)))}]
    if {![dict exists $stages $depth] || [dict get $stages $depth] < $count} {
      dict set stages $depth $count
    }
    if {[llength $part] > 1} {
      set stages [branch_stages $part [expr {$depth + 1}] $stages]
    }
  }
  return $stages
}

# The edge from a node at x to the taps below it, built from the taps up.
# Returns the input pin of the edge's first buffer. A tap above the
# deepest level takes the stages of the levels below it too.
proc build_branch {taps x depth stages y} {
  set node [branch_node $taps]
  if {[llength $taps] == 1} {
    set pins [list [stage_input_pin [dict get [lindex $taps 0] buffer]]]
    set count 0
    dict for {level levels} $stages {
      if {$level >= $depth} {
        incr count $levels
      }
    }
  } else {
    set pins {}
    foreach part [branch_parts $taps] {
      lappend pins [build_branch $part $node [expr {$depth + 1}] $stages $y]
    }
    set pins [list [stage_input_pin [clock_stage $pins $node $y clk_branch]]]
    set count [dict get $stages $depth]
  }
  for {set step [expr {$count - 1}]} {$step >= 1} {incr step -1} {
    set at [expr {$x + ($node - $x) * $step / double($count)}]
    set pins [list [stage_input_pin [clock_stage $pins $at $y clk_branch]]]
  }
  return [lindex $pins 0]
}

# The clk_core pin stands on the west edge at the height of the spine. A
# chain of strong buffers along the spine, the first beside the pin,
# carries the clock to the centre of the branches, halfway between the
# west tap and the east one. The trunk runs a little north of the
# branches' line up to its last buffer, so that no branch runs beside it,
# and is cut so that its last span, with that step, stays within the
# span between buffers.
# At each tap a tap buffer drives its lanes' buffers and the root buffer
# of its sinks, on whose net the tree builder works. Returns those root
# nets, and the other clocks' pins.
proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set roots {}
  set ::clock_tap_roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      set net [$bterm getNet]
      if {[get_full_name $source] ne $::clock_port} {
        lappend roots [$net getName]
        continue
      }

      # Taps, each with its root, lane and tap buffers
      set taps [clock_taps $block $net]
      set centre [branch_node $taps]
      for {set index 0} {$index < [llength $taps]} {incr index} {
        set tap [lindex $taps $index]
        set x [dict get $tap x]
        set y [dict get $tap y]
        set root [clock_stage [dict get $tap sinks] $x $y clk_root]
        lappend roots [[[cell_output $root] getNet] getName]
        dict set ::clock_tap_roots [$root getName] [dict get $tap name]
        set pins [list [stage_input_pin $root]]
        foreach lane [dict get $tap lanes] {
          set pin [$lane getBBox]
          set lane_y [expr {($y + ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu) / 2.0}]
          lappend pins [stage_input_pin [clock_stage [list [get_full_name [sta_pin $lane]]] $x $lane_y clk_lane]]
        }
        lset taps $index [dict replace $tap buffer [clock_stage $pins $x $y clk_tap]]
      }

      # Branches from the centre, and the trunk from the pin to the centre
      set y [dict get [lindex $taps 0] y]
      set stages [branch_stages $taps 1 {}]
      set pins {}
      foreach part [branch_parts $taps] {
        lappend pins [build_branch $part $centre 1 $stages $y]
      }
      set pins [list [stage_input_pin [clock_stage $pins $centre $y clk_trunk]]]
      set first [expr {[[$block getCoreArea] xMin] / double($dbu)}]
      set count [expr {int(ceil(($centre - $first) / ($::clock_trunk_span - $::clock_trunk_offset)))}]
      set y [expr {$y + $::clock_trunk_offset}]
      for {set step [expr {$count - 1}]} {$step >= 0} {incr step -1} {
        set x [expr {$first + ($centre - $first) * $step / $count}]
        set pins [list [stage_input_pin [clock_stage $pins $x $y clk_trunk]]]
      }
      puts [format "clock taps at %s um, centre at %.1f um, branch stages by depth %s" \
              [join [lmap tap $taps {format %.1f [dict get $tap x]}] ", "] $centre $stages]
    }
  }
  legal_placement
  return $roots
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# Register clock pins below a net of the tree
proc tree_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_master [$inst getMaster]] && [tree_input $inst] eq $iterm} {
        set output [cell_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
        lappend found [sta_pin $iterm]
      }
    }
  }
  return $found
}

proc tap_mean {root} {
  return [mean [lmap pin [tree_registers [[cell_output $root] getNet]] {clock_arrival $pin SS}]]
}

# Stages of a tap from its root to the buffer that drives its tree
proc tap_chain {root} {
  set chain [list $root]
  while {1} {
    set output [cell_output [lindex $chain end]]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1 || ![string match clk_delay* [[[lindex $loads 0] getInst] getName]]} {
      return $chain
    }
    lappend chain [[lindex $loads 0] getInst]
  }
}

# The stages ahead of the last take slower buffers where that brings the
# tap's registers nearer their aim: each stage's choice of the trim cells
# is timed alone, and the sum nearest the aim, without passing it, is kept
proc trim_tap {root short} {
  set stages [lrange [tap_chain $root] 0 end-1]
  if {![llength $stages] || $short <= 0} {
    return 0
  }
  set end [sta_pin [tree_input [lindex [tap_chain $root] end]]]
  set base [clock_arrival $end SS]
  set sums [dict create 0.0 {}]
  foreach stage $stages {
    set name [$stage getName]
    set own [[$stage getMaster] getName]
    set options [list {} 0.0]
    foreach cell $::clock_trim_cells {
      replace_cell [get_cells $name] $cell
      lappend options $cell [expr {[clock_arrival $end SS] - $base}]
    }
    replace_cell [get_cells $name] $own
    set next {}
    dict for {sum picks} $sums {
      foreach {cell gain} $options {
        set total [expr {round(($sum + $gain) * 10) / 10.0}]
        if {$total <= $short && ![dict exists $next $total]} {
          dict set next $total [concat $picks [list $name $cell]]
        }
      }
    }
    set sums $next
  }
  set best [tcl::mathfunc::max {*}[dict keys $sums]]
  set swapped 0
  foreach {name cell} [dict get $sums $best] {
    if {$cell ne ""} {
      replace_cell [get_cells $name] $cell
      incr swapped
    }
  }
  return $swapped
}

# Tap balance. The branches put every tap the same number of buffers and
# the same length of wire from the centre, but the taps' trees differ in
# depth with their sink counts (about 4,000 to 5,000 in the west column
# and under the first two columns, 69 under the third), and the lanes'
# flip-flops stand a lane's own tree below the taps. Once the trees are
# built, the aim is the later of the latest tap's mean clock arrival at
# SS and the middle of the lanes' flip-flops. Each tap's registers get
# buffers between their root and their tree, each measured as it is
# added, until they stand short of the aim by less than one buffer's
# delay (16 to 18 ps), and the stages ahead of the last then take slower
# cells for the rest (trim_tap). On the placement estimate the taps'
# means came from 46 ps apart to within 3 ps, and the top's registers and
# the lanes' flip-flops stood within 9.3 ps at SS. On the final extraction
# they stood within 31 ps at SS and 21 ps at FF, most of it from the one
# buffer that the clock ECO put into a tap's tree (run 012).
proc balance_clock_taps {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  estimate_parasitics -placement
  set means {}
  dict for {name tap} $::clock_tap_roots {
    dict set means $name [tap_mean [$block findInst $name]]
  }
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::lane_master} {
      set pin [sta_pin [$inst findITerm $::clock_port]]
      lappend lanes [expr {[clock_arrival $pin SS] + [block_tree_delay $pin SS]}]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$lanes] + [tcl::mathfunc::max {*}$lanes]) / 2.0}]
  set target [tcl::mathfunc::max {*}[dict values $means] $middle]
  figure clock_tap_spread_ps_before [format %.1f [spread [dict values $means]]]
  figure clock_lane_spread_ps_before [format %.1f [spread $lanes]]

  set centre [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
  set added 0
  set trimmed 0
  dict for {name mean} $means {
    set last [$block findInst $name]
    set step $::clock_delay_step
    lassign [$last getLocation] x y
    if {$x > $centre * $dbu} {
      set step [expr {-$step}]
    }
    set delay ""
    set count 0
    while {$count < $::clock_delay_most} {
      set short [expr {$target - $mean}]
      if {$delay eq "" ? $short < $::clock_delay_least_ps : $short < $delay} {
        break
      }
      lassign [$last getLocation] x y
      set location [list [expr {$x / double($dbu) + $step}] [expr {$y / double($dbu)}]]
      set buffer [insert_buffer -net [[cell_output $last] getNet] -buffer_cell $::clock_trunk_buffer \
                    -location $location -buffer_name clk_delay -net_name clknet_delay]
      set last [$block findInst [get_full_name $buffer]]
      incr count
      estimate_parasitics -placement
      set mean [tap_mean [$block findInst $name]]
      set delay [expr {($mean - [dict get $means $name]) / $count}]
    }
    incr added $count
    set swapped [trim_tap [$block findInst $name] [expr {$target - $mean}]]
    incr trimmed $swapped
    set before $mean
    set mean [tap_mean [$block findInst $name]]
    dict set means $name $mean
    puts [format "clock tap %s: %d buffers, %d trimmed, registers at %.1f ps at SS (%.1f untrimmed) against %.1f" \
            [dict get $::clock_tap_roots $name] $count $swapped $mean $before $target]
  }
  legal_placement
  figure clock_delay_buffers $added
  figure clock_delay_trims $trimmed
  figure clock_tap_spread_ps_after [format %.1f [spread [dict values $means]]]
}
