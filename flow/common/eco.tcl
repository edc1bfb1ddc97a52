# ============================================================================
# eco.tcl : slew, load and hold repair on sign-off's parasitics
# ============================================================================

# The routed layout is read with the parasitics of the extract stage,
# which prices every via cut as sign-off does. Slew and load are repaired
# at SS and hold at FF, the changed nets are routed again, and the fill is
# laid anew. A layout with nothing to mend passes through unchanged.
if {![info exists ::env(FLOW_CORNERS)]} {
  set ::env(FLOW_CORNERS) "SS FF"
}
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] repair.tcl]
source tools/route_hook.tcl
source [file join [file dirname [info script]] eco_common.tcl]

# A level whose settings give a clock slew aim has its clock nets mended
# first, in a stage of their own (eco_clock.tcl), and its layout read
# again by the extraction, so that this repair sees the new latencies
set from routed
if {[info exists eco_clock_slew_aim_ps]} {
  set from clocked
}
open_stage $from
set ::clock_tree_built 1
set block [ord::get_db_block]
set spef [flow_env FLOW_SPEF build/$design/$from.spef]

# The port budgets follow the built tree, so the parasitics come first
read_parasitics $spef
read_constraints
set_wire_values
read_parasitics $spef

# ----------------------------------------------------------------------------
# What sign-off would read
# ----------------------------------------------------------------------------

# Sign-off checks the slew and load of every net, constant ones too
proc limit_violations {} {
  unset_case_analysis [all_inputs]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  read_constraints
  set_wire_values
  return [regexp -all {VIOLATED} $text]
}

# A level may hold data slew under an aim below the limit on these
# parasitics (eco_slew_aim_ps in its settings): the pins over it are counted
# as the limits' violators are, and any one of them starts design repair,
# with the level's own slew margin
proc slew_over_aim {aim} {
  unset_case_analysis [all_inputs]
  set_max_transition $aim [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  read_constraints
  set_wire_values
  return [regexp -all {VIOLATED} $text]
}

# Sign-off wants a buffer between every input port that switches and the
# logic. The tree stage's port buffers leave an input alone once its net
# reaches any buffer, and at the top fill0_ready and fill1_ready also
# reached logic directly (run 007). Inputs that the constraints hold
# constant have no arrival and are left alone, as sign-off leaves them.
proc mixed_input_ports {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set arrival [get_property [get_ports [$bterm getName]] arrival_max]
    if {![string is double -strict $arrival] || [string match *INF* $arrival]} {
      continue
    }
    set buffers 0
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        incr buffers
      } else {
        incr logic
      }
    }
    if {$buffers > 0 && $logic > 0} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set hold_margin_ps -0.1
if {[info exists eco_hold_margin_ps]} {
  set hold_margin_ps $eco_hold_margin_ps
}
# On the top's ECO of run 009 the setup repair left +0.1 ps in its own
# reading and the final extraction read -4.6 ps, on inputs whose hold
# cells it had made smaller: a level may keep a setup margin
set setup_margin_ps 0.0
if {[info exists eco_setup_margin_ps]} {
  set setup_margin_ps $eco_setup_margin_ps
}
set limits [limit_violations]
set over_aim 0
if {[info exists eco_slew_aim_ps]} {
  set over_aim [slew_over_aim $eco_slew_aim_ps]
  figure eco_slew_over_aim_before $over_aim
}
set hold   [worst_slack -min]
set mixed  [mixed_input_ports]
figure eco_mixed_input_ports_before [llength $mixed]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
figure eco_limit_violations_before $limits
figure eco_hold_wns_ns_before      [format %.4f [expr {$hold / 1000.0}]]
figure eco_setup_wns_ns_before     [format %.4f [expr {[worst_slack -max] / 1000.0}]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$limits > 0 || $over_aim > 0 || $hold < $hold_margin_ps || [llength $mixed] > 0} {
  set before [net_pins $block]
  remove_fillers
  global_route -start_incremental
  foreach name $mixed {
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer -net_name port_net
  }
  if {$limits > 0 || $over_aim > 0} {
    unset_case_analysis [all_inputs]
    repair_design {*}[repair_design_margins]
    read_constraints
    set_wire_values
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin_ps

  # A port buffer ahead of hold cells cost the fill ports' ready inputs
  # 40 ps of setup at SS (run 008), so setup is repaired after hold where
  # it misses, or falls under the level's margin for the wires that the
  # nets routed again will have. Hold is then repaired once more where
  # setup repair took it under its margin, without giving setup away.
  if {[worst_slack -max] < $setup_margin_ps} {
    repair_timing -setup -setup_margin $setup_margin_ps
    if {[worst_slack -min] < $hold_margin_ps} {
      repair_timing -hold -hold_margin $hold_margin_ps
    }
  }
  legal_placement
  check_placement -verbose

  reroute_changed $block $before eco

  refill
} else {
  figure eco_nets_rerouted 0
}

check_supplies
check_macros
report_cell_figures
save_stage final
