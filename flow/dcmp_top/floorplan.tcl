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
# Strip cells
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

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

proc signal_ports {patterns} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [matches [$bterm getName] $patterns]} {
      incr count
    }
  }
  return $count
}

set north_cells [strip_cells $north_ports $north_registers]
set south_cells [strip_cells $south_ports $south_registers]
set top_cells   {}
foreach inst [$block getInsts] {
  if {[is_std_cell $inst]} {
    lappend top_cells $inst
  }
}
set north_area [cells_area $north_cells]
set south_area [cells_area $south_cells]
set spine_area [expr {[cells_area $top_cells] - $north_area - $south_area}]

# ----------------------------------------------------------------------------
# Lane rows
# ----------------------------------------------------------------------------

# Two rows of lanes, the north one mirrored. Lanes stand on a pitch of the
# grid that keeps their pins on track, with a channel of at most the allowed
# width between them.
set lanes         [insts_in_order $lane_master]
set lane_count    [llength $lanes]
set lanes_per_row [expr {($lane_count + 1) / 2}]
set lane_width    [um [[[ord::get_db] findMaster $lane_master] getWidth]]
set lane_height   [um [[[ord::get_db] findMaster $lane_master] getHeight]]
set lane_pitch    [expr {floor(($lane_width + $max_channel) / $lane_pitch_grid) * $lane_pitch_grid}]
set channel       [expr {$lane_pitch - $lane_width}]
set rows_width    [expr {($lanes_per_row - 1) * $lane_pitch + $lane_width}]
set rows_width    [expr {ceil($rows_width / $lane_pitch_grid - 1e-9) * $lane_pitch_grid}]
set row_height    [row_height]
set height_step   [expr {2 * $row_height}]

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Spine and strip heights
# ----------------------------------------------------------------------------

# Wires run east and west only in the spine and the strips, since the lanes
# take M1 to M6 and M7 runs north and south. Their tracks are those of the
# horizontal layers above the cells' own M2, less the power straps.
set tracks_per_um 0.0
foreach layer $cross_layers {
  set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set free 1.0
  set strap_name [string tolower $layer]_strap
  if {[info exists $strap_name]} {
    set strap [set $strap_name]
    set free [expr {1.0 - 2 * ([dict get $strap width] + [dict get $strap spacing]) / [dict get $strap pitch]}]
  }
  set tracks_per_um [expr {$tracks_per_um + $free / $pitch}]
}
set wires_per_um [expr {$tracks_per_um * $route_share}]

# Nets on the lanes' pins are shared by every lane (the page command), by
# the two lanes of one column (the column's copy of the read bus) or belong
# to one lane (requests, lines, status). The shared units stand at the
# middle of the spine, so its busiest cut carries every shared net, the
# column nets once, because the spine feeds the column copies with one bus,
# and the own nets of the lanes beyond the middle column.
set lanes_of_net {}
set clock_net [[$block findBTerm $clock_port] getNet]
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $clock_net || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $lanes_of_net [$net getName]] || [$lane getName] ni [dict get $lanes_of_net [$net getName]]} {
      dict lappend lanes_of_net [$net getName] [$lane getName]
    }
  }
}
set column_of {}
set index 0
foreach lane $lanes {
  dict set column_of [$lane getName] [expr {$index % $lanes_per_row}]
  incr index
}
set shared_nets 0
set column_nets 0
set own_nets    0
foreach {net names} $lanes_of_net {
  set columns [lsort -unique [lmap name $names {dict get $column_of $name}]]
  if {[llength $columns] > 1} {
    incr shared_nets
  } elseif {[llength $names] > 1} {
    incr column_nets
  } else {
    incr own_nets
  }
}
set own_per_lane [expr {int(ceil(double($own_nets) / $lane_count))}]
set cut_lanes    [expr {2 * ($lanes_per_row / 2)}]

# The strips stand at the ends of the west column, so that no wire of theirs
# crosses a row of lanes. Their port bits run along the spine to the column
# and pass its busiest cut as well.
set north_bits   [signal_ports $north_ports]
set south_bits   [signal_ports $south_ports]
set spine_wires  [expr {$shared_nets + int(ceil(double($column_nets) / $lanes_per_row)) + $own_per_lane * $cut_lanes + $north_bits + $south_bits}]
set spine_route  [expr {$spine_wires / $wires_per_um}]

# The cells of the spine, with the scan flip-flops and repair buffers that
# placement adds, at the density at which the placer spreads them
set spine_fill   [expr {$spine_area * $cell_growth / $place_density / $rows_width}]
set spine_need   [round_up [expr {max($spine_route, $spine_fill)}] $height_step]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline goal fixes the die at the aspect ratio. The spine takes the
# height that the two rows of lanes leave, and a 2:1 outline is then wider
# than the rows, so the west column takes the difference beside them.
set spine       [expr {floor((sqrt($die_area_goal / $aspect_ratio) - 2 * $core_margin - 2 * $lane_height) / $height_step + 1e-9) * $height_step}]
set die_height  [expr {2 * $core_margin + 2 * $lane_height + $spine}]
set column      [expr {round(($aspect_ratio * $die_height - 2 * $core_margin - $rows_width) / $lane_pitch_grid) * $lane_pitch_grid}]
set die_width   [expr {2 * $core_margin + $column + $rows_width}]
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set cut_share   [expr {$spine_wires / ($tracks_per_um * $spine)}]
if {$spine < $spine_need} {
  puts [format "WARNING: the spine of %.3f um is under the %.3f um that its busiest cut and cells ask for" $spine $spine_need]
}

# A strip fills the column's width, and its height follows from its cells
set column_rows [expr {$column - $lane_keepout}]
proc strip_height {area} {
  return [round_up [expr {$area * $::cell_growth / $::place_density / $::column_rows}] $::height_step]
}
set north_strip_height [strip_height $north_area]
set south_strip_height [strip_height $south_area]

puts "Outline derivation"
puts [format "  lane                   %10.3f x %.3f um, %d lanes in 2 rows of %d" $lane_width $lane_height $lane_count $lanes_per_row]
puts [format "  lane pitch             %10.3f um, channel %.3f um, rows %.3f um wide" $lane_pitch $channel $rows_width]
puts [format "  east-west tracks       %10.2f per um on %s, %.2f wires per um at %.0f%%" $tracks_per_um $cross_layers $wires_per_um [expr {100 * $route_share}]]
puts [format "  lane nets              %10d shared, %d of one column, %d own per lane, %d lanes beyond the middle" $shared_nets $column_nets $own_per_lane $cut_lanes]
puts [format "  strip port bits        %10d north, %d south, all along the spine" $north_bits $south_bits]
puts [format "  spine by wires         %10.3f um for %d wires at the busiest cut" $spine_route $spine_wires]
puts [format "  spine by cells         %10.3f um for %.1f um2 x %.2f at density %.2f" $spine_fill $spine_area $cell_growth $place_density]
puts [format "  spine                  %10.3f um left by the outline goal, %.0f%% of its tracks at the busiest cut" $spine [expr {100 * $cut_share}]]
puts [format "  die height             %10.3f um = 2 x %.3f + 2 x %.3f + %.3f" $die_height $core_margin $lane_height $spine]
puts [format "  west column            %10.3f um, for a width of %.3f x %.3f" $column $aspect_ratio $die_height]
puts [format "  north strip            %10.3f um of the column for %.1f um2 of cells" $north_strip_height $north_area]
puts [format "  south strip            %10.3f um of the column for %.1f um2 of cells" $south_strip_height $south_area]
puts [format "  die                    %10.3f x %.3f um at %.3f:1, %.0f um2" $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]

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

# The first row of lanes stands on the core's south edge with its pins up;
# the second row is mirrored (MX) at the north edge, so that the pin edges
# of both rows face the spine. Both rows end at the east edge of the core.
set rows_x0     [expr {$core_x0 + $column}]
set south_row_y $core_y0
set spine_y0    [expr {$south_row_y + $lane_height}]
set spine_y1    [expr {$spine_y0 + $spine}]
set north_row_y $spine_y1
set index 0
foreach lane $lanes {
  set x [expr {$rows_x0 + ($index % $lanes_per_row) * $lane_pitch}]
  if {$index < $lanes_per_row} {
    set y $south_row_y
    set orient R0
  } else {
    set y $north_row_y
    set orient MX
  }
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orient -exact
  set_macro_halo -macro_name [$lane getName] -halo [list 0 $lane_keepout]
  puts [format "  %-24s %-3s %9.3f %9.3f" [$lane getName] [$lane getOrient] $x $y]
  incr index
}

# ----------------------------------------------------------------------------
# Rows, channels and taps
# ----------------------------------------------------------------------------

# The rows of the west column stop short of the lanes as well, since their
# M1 and M2 rails reached a nanometre into the lanes' obstructions there.
set tap_master TAPCELL_ASAP7_75t_L
cut_rows -endcap_master $tap_master -halo_width_x $lane_keepout -halo_width_y $lane_keepout

# The channels between lanes carry wires only. Their row pieces are too
# short for a tap, so they are removed and the channels blocked.
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $min_tap_row * $dbu} {
    odb::dbRow_destroy $row
  }
}
for {set column_index 1} {$column_index < $lanes_per_row} {incr column_index} {
  set x0 [expr {$rows_x0 + $column_index * $lane_pitch - $channel}]
  set x1 [expr {$x0 + $channel}]
  foreach y [list $south_row_y $north_row_y] {
    create_blockage -region [list $x0 $y $x1 [expr {$y + $lane_height}]]
  }
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $lane_keepout \
  -halo_width_y   $lane_keepout

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

proc fence {name cells box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  figure ${name}_cells [llength $cells]
}

set column_x1 [expr {$rows_x0 - $lane_keepout}]
fence north_strip $north_cells [list $core_x0 [expr {$core_y1 - $north_strip_height}] $column_x1 $core_y1]
fence south_strip $south_cells [list $core_x0 $core_y0 $column_x1 [expr {$core_y0 + $south_strip_height}]]

# The lanes reach the core's north and south edges. The die's margins
# beside the rows are closed to the horizontal signal layers, so that no
# wire from the spine can run over a lane on M7 and along a margin to a
# strip pin, where no repeater stands. Without them no net took that way,
# but the top placed otherwise and lost 10 ps of setup (run 010).
foreach y [list [list 0 $core_y0] [list $core_y1 $die_height]] {
  lassign $y y0 y1
  foreach layer $margin_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($rows_x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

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
figure west_column_um        [format %.3f $column]
figure spine_height_um       [format %.3f $spine]
figure spine_y_um            [format "%.3f %.3f" $spine_y0 $spine_y1]
figure spine_cut_wires       $spine_wires
figure spine_cut_track_pct   [format %.1f [expr {100 * $cut_share}]]
figure north_strip_um        [format %.3f $north_strip_height]
figure south_strip_um        [format %.3f $south_strip_height]
report_cell_figures
save_stage floorplan
