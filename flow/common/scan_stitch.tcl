# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage scan_swap
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# A first placement, by wire length alone, gives the flip-flops their
# places. Where a level's pins follow its cells, they are placed again from
# it.
if {[file exists $flow_dir/$design/pins.tcl]} {
  global_placement -skip_io -density $place_density
  set cells_placed 1
  source $flow_dir/$design/pins.tcl
} else {
  global_placement -density $place_density
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

array set flops_of {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flip-flop [$inst getName] has no clock port"
    }
    lappend flops_of($clock) $inst
  }
}
foreach clock [array names flops_of] {
  puts "Scan flip-flops on $clock: [llength $flops_of($clock)]"
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# Without hardened blocks the chains of a clock take equal shares of its
# flip-flops, each a band across the level. At a top, chain k below the
# block count runs through top flip-flops and then through every chain of
# block k in turn; the next chain holds the other clk_core flip-flops, and
# the last the pclk ones.
set blocks {}
if {[info exists scan_block_master]} {
  set blocks [insts_in_order $scan_block_master]
  set block_count [llength $blocks]

  # Chain lengths of the hardened block, from its own stitching stage
  set chain_file [flow_env FLOW_BLOCK_CHAINS build/$scan_block_master/scan_stitch.chains]
  set channel [open $chain_file]
  set block_lengths {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain \S+ \S+ length ([0-9]+)} $line -> length]} {
      lappend block_lengths $length
    }
  }
  close $channel
  if {[llength $block_lengths] != $scan_block_chains} {
    error "$chain_file holds [llength $block_lengths] chains, not $scan_block_chains"
  }
  set chain_clocks [concat [lrepeat [expr {$block_count + 1}] $scan_core_clock] [list $scan_other_clock]]
} else {
  set chain_clocks $scan_chain_clocks
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flip-flops in slices of a few microns across the axis, taken in turn in
# opposite directions, so that each link of the chain is short.
proc serpentine {insts axis descending slice} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    if {$axis eq "y"} {
      lappend keyed [list [expr {int($x / $slice)}] $y $inst]
    } else {
      lappend keyed [list [expr {int($y / $slice)}] $x $inst]
    }
  }
  set ordered {}
  set direction [expr {$descending ? "-decreasing" : "-increasing"}]
  set slices [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  foreach slice_index $slices {
    set members [lsearch -all -inline -index 0 $keyed $slice_index]
    set along [lsort -real -index 1 $direction $members]
    foreach entry $along {
      lappend ordered [lindex $entry 2]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

proc by_x {insts} {
  set keyed [lmap inst $insts {list [lindex [location $inst] 0] $inst}]
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

proc by_y {insts} {
  set keyed [lmap inst $insts {list [lindex [location $inst] 1] $inst}]
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

set slice [expr {round($scan_slice * $dbu)}]
array set chain_flops {}
if {[llength $blocks] == 0} {
  foreach clock [lsort -unique $chain_clocks] {
    set chains [lsearch -all $chain_clocks $clock]
    set flops [by_x $flops_of($clock)]
    set share [expr {double([llength $flops]) / [llength $chains]}]
    set index 0
    foreach chain $chains {
      set band [lrange $flops [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]]
      incr index

      # Down the west half of the band and back up the east half, so that
      # the chain starts and ends near the pins on the north edge
      set half [expr {[llength $band] / 2}]
      set chain_flops($chain) [concat \
        [serpentine [lrange $band 0 [expr {$half - 1}]] x 1 $slice] \
        [serpentine [lrange $band $half end] x 0 $slice]]
    }
  }
} else {
  # The scan pins are on the west edge, and the chains' links are timed in
  # the functional mode too. So the top part of chain k is a thread of
  # flip-flops from the west edge to the scan pins of block k: a band of
  # the flip-flops by height, in order from west to east, up to the block's
  # pins. The bands go to the blocks in order of their pins' height.
  set targets {}
  for {set chain 0} {$chain < [llength $blocks]} {incr chain} {
    set box [[[lindex $blocks $chain] findITerm "$scan_in_port\[0\]"] getBBox]
    lappend targets [list $chain [$box xCenter] [$box yCenter]]
  }
  set targets [lsort -real -index 2 [lsort -real -index 1 $targets]]

  set flops [by_y $flops_of($scan_core_clock)]
  set share [expr {double([llength $flops]) / [llength $blocks]}]
  set rest {}
  set index 0
  foreach target $targets {
    lassign $target chain target_x
    set band [lrange $flops [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]]
    incr index
    set thread {}
    foreach inst $band {
      if {[lindex [location $inst] 0] <= $target_x} {
        lappend thread $inst
      } else {
        lappend rest $inst
      }
    }
    set chain_flops($chain) [serpentine $thread y 0 $slice]
  }
  set chain_flops([llength $blocks]) [serpentine $rest y 0 $slice]
  set chain_flops([expr {[llength $blocks] + 1}]) [serpentine $flops_of($scan_other_clock) y 0 $slice]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A port that the RTL drove low loses its tie: the buffers and tie cells that
# then drive nothing are removed.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      return
    }
    set input_net "NULL"
    if {[string match BUF* $master]} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_drivers $old
  }
  $iterm connect $net
}

proc bus_bterm {name index} {
  set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  return $bterm
}

set chain_file [open [stage_output scan_stitch].chains w]
puts $chain_file "# Each chain from its scan input to its scan output. A scan flip-flop shifts"
puts $chain_file "# from SI to QN, so the data is inverted at every flip-flop of a chain."
set lengths {}
foreach chain [lsort -integer [array names chain_flops]] {
  set in_bterm [bus_bterm $scan_in_port $chain]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $in_bterm connect $net
  }
  set members {}
  foreach inst $chain_flops($chain) {
    connect_input [$inst findITerm SI] $net
    set net [net_of [$inst findITerm QN] "scan_chain_${chain}_[llength $members]"]
    lappend members [$inst getName]
  }
  set length [llength $members]

  # At a top, the chains of block k follow the top's own part of chain k
  if {$chain < [llength $blocks]} {
    set lane [lindex $blocks $chain]
    for {set part 0} {$part < $scan_block_chains} {incr part} {
      connect_input [$lane findITerm "$scan_in_port\[$part\]"] $net
      set out_iterm [$lane findITerm "$scan_out_port\[$part\]"]
      set old [$out_iterm getNet]
      if {$old ne "NULL"} {
        $out_iterm disconnect
      }
      set net [odb::dbNet_create $block "scan_chain_${chain}_block_$part"]
      $out_iterm connect $net
      lappend members "[$lane getName]/$scan_in_port\[$part\]"
    }
    set length [expr {$length + [tcl::mathop::+ {*}$block_lengths]}]
  }

  set out_bterm [bus_bterm $scan_out_port $chain]
  set old [$out_bterm getNet]
  if {$old ne "NULL"} {
    $out_bterm disconnect
    remove_dead_drivers $old
  }
  $out_bterm connect $net
  puts $chain_file "chain $chain [lindex $chain_clocks $chain] length $length"
  foreach member $members {
    puts $chain_file "  $member"
  }
  lappend lengths $length
  figure scan_chain_${chain}_length $length
}
close $chain_file

figure scan_chains      [llength $lengths]
figure scan_longest     [tcl::mathfunc::max {*}$lengths]
figure scan_shortest    [tcl::mathfunc::min {*}$lengths]
report_cell_figures
save_stage scan_stitch
