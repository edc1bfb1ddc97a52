# ============================================================================
# floorplan.tcl : lane outline, rows, pins, SRAMs and taps
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

read_verilog [flow_env FLOW_NETLIST build/$design/synth.v]
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  if {[is_std_cell $inst]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  } else {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    lappend macros $inst
  }
}

set row_height [row_height]

# The die, core plus margins, keeps the aspect ratio. Height on whole rows,
# width on the site and macro grids.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set margin_term [expr {2 * $core_margin * ($aspect_ratio - 1)}]
set height_real [expr {(-$margin_term + sqrt($margin_term ** 2 + 4 * $aspect_ratio * $core_target)) / (2 * $aspect_ratio)}]
set rows        [expr {round($height_real / $row_height)}]
set core_height [expr {$rows * $row_height}]
set width_step  [expr {$macro_align_x * 3}]
set core_width  [expr {round($core_target / $core_height / $width_step) * $width_step}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# The outline goal caps the derived outline, so that RTL grown after the
# freeze fills the frozen outline more densely instead of enlarging it.
set outline_capped [expr {$die_width * $die_height > $die_area_goal}]
if {$outline_capped} {
  set rows        [expr {round((sqrt($die_area_goal / $aspect_ratio) - 2 * $core_margin) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set die_height  [expr {$core_height + 2 * $core_margin}]
  set core_width  [expr {floor(($die_area_goal / $die_height - 2 * $core_margin) / $width_step + 1e-9) * $width_step}]
  set die_width   [expr {$core_width + 2 * $core_margin}]
}

puts "Outline derivation"
puts [format "  standard cells         %10.1f um2" $cell_area]
puts [format "  macros (%d)             %10.1f um2" [llength $macros] $macro_area]
puts [format "  core at %.0f%%           %10.1f um2" [expr {100 * $target_utilization}] $core_target]
puts [format "  core height            %10.3f um (%d rows of %.3f), die at %.2f:1" $core_height $rows $row_height $aspect_ratio]
puts [format "  core width             %10.3f um" $core_width]
puts [format "  die                    %10.3f x %.3f um" $die_width $die_height]
if {$outline_capped} {
  puts [format "  capped at the goal of  %10.1f um2" $die_area_goal]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Instances of one master, in name order, fill that master's columns from
# west to east. The west column holds all of its master's instances,
# stacked from the south edge.
foreach inst $macros {
  lappend queue([[$inst getMaster] getName]) [list [$inst getName] $inst]
}
foreach master [array names queue] {
  set queue($master) [lsort -dictionary -index 0 $queue($master)]
}

set column_width 0.0
set channels 0
foreach column $macro_columns {
  lassign $column master orient joint
  set column_width [expr {$column_width + [[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
  if {$joint eq "channel"} {
    incr channels
  }
}
set channel_width [expr {($core_width - $column_width) / $channels}]
puts [format "SRAM channels: %d of %.2f um" $channels $channel_width]

# Each macro is moved onto the grid of its pin column, so that the pins meet
# the M3 and M5 tracks: west after a channel, east where it abuts the core
# edge or the column before it.
proc align_pins {inst step toward_east} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  set grid [expr {round($step * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set shift [expr {-($pin_x % $grid)}]
  if {$toward_east && $shift != 0} {
    set shift [expr {$shift + $grid}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus LOCKED
}

set x $core_margin
set last [expr {[llength $macro_columns] - 1}]
set column_index 0
foreach column $macro_columns {
  lassign $column master orient joint
  set master_obj [[ord::get_db] findMaster $master]
  set width  [expr {[$master_obj getWidth] / double($dbu)}]
  set height [expr {[$master_obj getHeight] / double($dbu)}]
  if {$joint eq "channel"} {
    set x [expr {$x + $channel_width}]
  }
  if {$column_index == $last} {
    set x [expr {$core_margin + $core_width - $width}]
  }
  if {$joint eq "west"} {
    set count [llength $queue($master)]
  } else {
    set count 1
  }
  set y $core_margin
  foreach entry [lrange $queue($master) 0 [expr {$count - 1}]] {
    lassign $entry name inst
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    align_pins $inst $macro_align_x [expr {$joint ne "channel"}]
    set_macro_halo -macro_name $name -halo [list $macro_keepout $macro_keepout]

    # Stacked tables keep a gap: a pin 0.048 um from the obstruction of the
    # SRAM below breaks the 0.072 um wide-metal spacing on M4
    set y [expr {$y + $height + $macro_keepout}]
  }
  set queue($master) [lrange $queue($master) $count end]
  set x [expr {[[$inst getBBox] xMax] / double($dbu)}]
  incr column_index
}

foreach inst $macros {
  lassign [$inst getLocation] x y
  puts [format "  %-36s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Rows, blockages and taps
# ----------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_L
cut_rows -endcap_master $tap_master -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# A gap between macros, or between a macro and the core edge, that leaves
# rows too short for a tap is blocked, and its row pieces are removed.
# Narrower gaps lie within the keep-outs and have no rows.
set core [$block getCoreArea]
set walls [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
                [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]]]
foreach inst $macros {
  set box [$inst getBBox]
  lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach wall $walls {
  lassign $wall x0 y0 x1 y1
  set nearest ""
  foreach other $walls {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 >= $x1 && $other ne $wall && $oy0 < $y1 && $y0 < $oy1} {
      if {$nearest eq "" || $ox0 < [lindex $nearest 0]} {
        set nearest $other
      }
    }
  }
  if {$nearest eq ""} {
    continue
  }
  lassign $nearest nx0 ny0 nx1 ny1
  set gap [expr {$nx0 - $x1}]
  if {$gap > 2 * $macro_keepout * $dbu && $gap < ($min_tap_row + 2 * $macro_keepout) * $dbu} {
    create_blockage -region [list [expr {$x1 / double($dbu)}] [expr {max($y0, $ny0) / double($dbu)}] \
                                  [expr {$nx0 / double($dbu)}] [expr {min($y1, $ny1) / double($dbu)}]]
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $min_tap_row * $dbu} {
    odb::dbRow_destroy $row
  }
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_keepout \
  -halo_width_y   $macro_keepout

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins in prefix groups along the north edge, bits in ascending order
# from west to east, evenly spread over the edge less the corners and a gap
# around the clock pin at the middle.
set ordered {}
foreach group $pin_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq $clock_port} {
      continue
    }
    if {[string match ${group}* $name]} {
      lappend members $name
    }
  }
  lappend ordered {*}[lsort -dictionary $members]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne $clock_port && [lsearch -exact $ordered [$bterm getName]] < 0} {
    error "port [$bterm getName] is in no pin group"
  }
}

set tracks       [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set track_offset [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch  [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set edge_y       $die_height
set middle       [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set west_begin   $pin_corner_space
set west_end     [expr {$middle - $pin_clock_gap}]
set east_begin   [expr {$middle + $pin_clock_gap}]
set east_end     [expr {$die_width - $pin_corner_space}]
set stretch      [expr {($west_end - $west_begin) + ($east_end - $east_begin)}]
set step         [expr {$stretch / [llength $ordered]}]
puts [format "Pins: %d on the %s edge, %.3f um apart, clock at x = %.3f" [llength $ordered] $pin_edge $step $middle]

place_pin -pin_name $clock_port -layer $pin_layer -location [list $middle $edge_y] -force_to_die_boundary
set index 0
foreach name $ordered {
  set along [expr {($index + 0.5) * $step}]
  if {$along < $west_end - $west_begin} {
    set x [expr {$west_begin + $along}]
  } else {
    set x [expr {$east_begin + $along - ($west_end - $west_begin)}]
  }
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $edge_y] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

figure die_width_um             [format %.3f $die_width]
figure die_height_um            [format %.3f $die_height]
figure aspect_ratio             [format %.3f [expr {$die_width / $die_height}]]
figure floorplan_cell_area_um2  [format %.1f $cell_area]
figure floorplan_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / [core_area]}]]
report_cell_figures
save_stage floorplan
