# ============================================================================
# place.tcl : top placement, repair, strip members, legal placement
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
open_stage scan_stitch
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  repair_timing -setup
}

# Buffers that repair puts into a strip join no group, so legal placement
# would move them out of the fence, up to 150 um into the spine, which cost
# the crossing paths about 160 ps. They join the strip in which they stand.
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
figure repair_cells_joining_strips $joined

detailed_placement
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
report_congestion_figures place
save_stage place
