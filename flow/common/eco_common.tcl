# ============================================================================
# eco_common.tcl : parasitics and rerouting for the ECO stages
# ============================================================================

# Every loaded corner reads the one SPEF of the extract stage. With one
# corner loaded the timer names none.
proc read_parasitics {spef} {
  if {[llength $::corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Each net's pins before the repair, so that the nets whose pins change or
# move lose their wires and are routed again
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getMaster]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Routes again, inside the incremental global route that the caller
# started, every net whose pins changed or moved since $before, and writes
# the router's markers to build/DESIGN/STAGE.drc.rpt
proc reroute_changed {block before stage} {
  set after [net_pins $block]
  set rerouted 0
  dict for {name places} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  figure ${stage}_nets_rerouted $rerouted
  global_route -end_incremental

  lassign [split $::signal_layers -] bottom_layer top_layer
  set drc_report [stage_output $stage].drc.rpt
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $drc_report \
    -verbose              1
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type*" [string trim $line]]} {
        incr violations
      }
    }
    close $channel
  }
  figure router_violations_$stage $violations
}

# Fill laid anew after a reroute
proc refill {} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
}
