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
# Clock trunk
# ----------------------------------------------------------------------------

# The clk_core pin stands on the west edge at the height of the spine. A
# chain of strong buffers on the spine's centre line, the first beside the
# pin, carries the clock to the middle of the die, and the tree is built
# from there, so that no branch reaches further than half the die's width.
# Returns the nets that the tree is built on: the trunk's last net, and the
# other clocks' pins.
proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      set net [$bterm getNet]
      if {[get_full_name $source] ne $::clock_port} {
        lappend roots [$net getName]
        continue
      }
      set pin [$bterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
      set first [expr {[[$block getCoreArea] xMin] / double($dbu)}]
      set middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
      set count [expr {int(ceil(($middle - $first) / $::clock_trunk_span))}]
      for {set step 0} {$step <= $count} {incr step} {
        set x [expr {$first + ($middle - $first) * $step / $count}]
        set buffer [insert_buffer -net [$net getName] -buffer_cell $::clock_trunk_buffer \
                      -location [list $x $y] -buffer_name clk_trunk -net_name clknet_trunk]
        set net [[cell_output [$block findInst [get_full_name $buffer]]] getNet]
      }
      lappend roots [$net getName]
    }
  }
  legal_placement
  return $roots
}
