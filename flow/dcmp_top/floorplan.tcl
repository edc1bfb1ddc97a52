# ============================================================================
# floorplan.tcl : top outline, lane rows, spine, strips, pins and taps
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]

read_verilog [flow_env FLOW_NETLIST build/$design/synth.v]
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Outline from the lane's size
# ----------------------------------------------------------------------------

set lanes [insts_in_order $lane_master]
set lane_count [llength $lanes]
set rows_of_lanes [expr {($lane_count + $lanes_per_row - 1) / $lanes_per_row}]
if {$rows_of_lanes != 2} {
  error "the floorplan holds two rows of lanes, and $lane_count lanes need $rows_of_lanes"
}
set lane_width  [um [[[ord::get_db] findMaster $lane_master] getWidth]]
set lane_height [um [[[ord::get_db] findMaster $lane_master] getHeight]]

# Lanes stand on a pitch of the grid that keeps their pins on track, with a
# channel of at most the allowed width between them
set lane_pitch  [expr {floor(($lane_width + $max_channel) / $lane_pitch_grid) * $lane_pitch_grid}]
set channel     [expr {$lane_pitch - $lane_width}]
set core_width  [expr {($lanes_per_row - 1) * $lane_pitch + $lane_width}]
set core_width  [expr {ceil($core_width / $lane_pitch_grid) * $lane_pitch_grid}]
set die_width   [expr {$core_width + 2 * $core_margin}]

# The height follows from the 2:1 outline. What the rows of lanes and the
# strips leave is the spine, on whole rows.
set row_height  [row_height]
set die_height  [expr {round($die_width / $aspect_ratio / (2 * $row_height)) * 2 * $row_height}]
set core_height [expr {$die_height - 2 * $core_margin}]
set spine       [expr {$core_height - 2 * $lane_height - $north_strip_height - $south_strip_height}]

puts "Outline derivation"
puts [format "  lane                   %10.3f x %.3f um, %d lanes in 2 rows" $lane_width $lane_height $lane_count]
puts [format "  lane pitch             %10.3f um, channel %.3f um" $lane_pitch $channel]
puts [format "  die                    %10.3f x %.3f um at %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  strips                 %10.3f um north, %.3f um south" $north_strip_height $south_strip_height]
puts [format "  spine                  %10.3f um" $spine]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The first row of lanes stands on the south strip with its pins up; the
# second row is mirrored (MX) under the north strip, so that the pin edges
# of both rows face the spine.
set south_row_y [expr {$core_y0 + $south_strip_height}]
set spine_y0    [expr {$south_row_y + $lane_height}]
set spine_y1    [expr {$spine_y0 + $spine}]
set north_row_y $spine_y1
set index 0
foreach lane $lanes {
  set column [expr {$index % $lanes_per_row}]
  set x [expr {$core_x0 + $column * $lane_pitch}]
  if {$index < $lanes_per_row} {
    place_macro -macro_name [$lane getName] -location [list $x $south_row_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$lane getName] -location [list $x $north_row_y] -orientation MX -exact
  }
  set_macro_halo -macro_name [$lane getName] -halo [list 0 $lane_keepout]
  puts [format "  %-24s %-3s %9.3f %9.3f" [$lane getName] [$lane getOrient] $x [expr {$index < $lanes_per_row ? $south_row_y : $north_row_y}]]
  incr index
}

# ----------------------------------------------------------------------------
# Rows, channels and taps
# ----------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_L
cut_rows -endcap_master $tap_master -halo_width_x 0 -halo_width_y $lane_keepout

# The channels between lanes carry wires only. Their row pieces are too
# short for a tap, so they are removed and the channels blocked.
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $min_tap_row * $dbu} {
    odb::dbRow_destroy $row
  }
}
for {set column 1} {$column < $lanes_per_row} {incr column} {
  set x0 [expr {$core_x0 + $column * $lane_pitch - $channel}]
  set x1 [expr {$x0 + $channel}]
  foreach y [list $south_row_y $north_row_y] {
    create_blockage -region [list $x0 $y $x1 [expr {$y + $lane_height}]]
  }
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   0 \
  -halo_width_y   $lane_keepout

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

# A strip holds the boundary registers of its ports (the flip-flop behind a
# port, with the buffers, inverters and tie cells between them), the strip
# registers that the RTL names for it (the queue behind the port register),
# and every gate whose loads all lie in the strip.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]}]
}

proc boundary_cells {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![matches [$bterm getName] $patterns] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [dict exists $found [$inst getName]] || $input == [$iterm isOutputSignal]} {
          continue
        }
        if {[string match DFF* $master]} {
          dict set found [$inst getName] $inst
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match TIE* $master]} {
          dict set found [$inst getName] $inst
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other isOutputSignal] == $input} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

proc strip_cells {port_patterns register_patterns} {
  set members [boundary_cells $port_patterns]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [matches [$inst getName] $register_patterns]} {
      dict set members [$inst getName] $inst
    }
  }

  # Gates join while all of their loads are members or the strip's ports
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $members [$inst getName]] || [$inst isBlock] || [is_register $inst]} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          incr loads
          if {![matches [$bterm getName] $port_patterns]} {
            incr outside
          }
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          incr loads
          if {![dict exists $members [[$load getInst] getName]]} {
            incr outside
          }
        }
      }
      if {$loads > 0 && $outside == 0} {
        dict set members [$inst getName] $inst
        set changed 1
      }
    }
  }
  return [dict values $members]
}

proc fence {name port_patterns register_patterns box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set cells [strip_cells $port_patterns $register_patterns]
  foreach inst $cells {
    $group addInst $inst
  }
  figure ${name}_cells [llength $cells]
}

fence north_strip $north_ports $north_registers [list $core_x0 [expr {$core_y1 - $north_strip_height}] $core_x1 $core_y1]
fence south_strip $south_ports $south_registers [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $south_strip_height}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $flow_dir/$design/pins.tcl

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

figure die_width_um          [format %.3f $die_width]
figure die_height_um         [format %.3f $die_height]
figure aspect_ratio          [format %.3f [expr {$die_width / $die_height}]]
figure lane_pitch_um         [format %.3f $lane_pitch]
figure channel_um            [format %.3f $channel]
figure spine_height_um       [format %.3f $spine]
figure spine_y_um            [format "%.3f %.3f" $spine_y0 $spine_y1]
report_cell_figures
save_stage floorplan
