# ============================================================================
# place.tcl : top placement, repair, strip members, legal placement
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
open_stage scan_stitch
set block [ord::get_db_block]

# Estimates follow the kit's extraction rules. The plain wire values price
# every wire at the average of the signal layers, so that the long wires
# across a row of lanes, which run on the upper layers, seemed to break the
# slew limit, and repair put buffers on most of them, over the lanes.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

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

proc place_legally {block} {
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
  set joined [join_strips $block]
  detailed_placement
  return [list [expr {[llength $moves] / 3}] $joined]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  repair_timing -setup
}
lassign [place_legally $block] moved joined
figure cells_moved_off_lane_rows   $moved
figure repair_cells_joining_strips $joined

# A second setup repair on the legal places mends the wires that legal
# placement lengthened, and places its own cells legally in the same way.
# Design repair is left to the clock tree stage: here it buffered the
# crossings again with chains of small buffers, which cost up to 130 ps.
estimate_parasitics -placement
if {$place_repair_timing} {
  repair_timing -setup
}
lassign [place_legally $block] moved joined
figure cells_moved_off_lane_rows_again   $moved
figure repair_cells_joining_strips_again $joined
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies
check_macros
check_constraints place

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_cell_figures
report_timing_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_output place].limits.txt
report_congestion_figures place
save_stage place
