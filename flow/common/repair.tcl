# ============================================================================
# repair.tcl : port buffers and design repair in every mode
# ============================================================================

# Design repair keeps the share of each slew limit in hand that the level's
# settings give (repair_slew_margin_pct), for what sign-off's extraction of
# the routed wires reads above the flow's.
proc repair_design_margins {} {
  if {[info exists ::repair_slew_margin_pct]} {
    return [list -slew_margin $::repair_slew_margin_pct]
  }
  return {}
}

# Sign-off wants a buffer at every input port that switches. An input whose
# net reaches no buffer or delay cell, as hold repair leaves most of them,
# gets a buffer in front of all its loads.
proc buffer_input_ports {cell} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set bare 0
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
      incr count
    }
  }
  return $count
}

# The constraints hold the scan enable and the scan mode constant in each
# mode, and design repair leaves a constant net alone. The scan enable's
# net to every flip-flop then stayed unbuffered, far over the slew limit,
# which sign-off checks on every net. Design repair therefore runs with the
# case analysis lifted, and the constraints are read again after it.
proc repair_design_every_mode {estimate} {
  unset_case_analysis [all_inputs]
  repair_design {*}[repair_design_margins]
  read_constraints
  set_wire_values
  estimate_parasitics $estimate
}

# Sign-off also wants a buffer between the logic and every output port. An
# output whose net is driven by anything other than a buffer or a tie cell
# gets one in front of the port.
proc buffer_output_ports {cell} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match TIE* $master]} {
          set buffered 1
        }
      }
    }
    if {!$buffered && [llength [$net getITerms]]} {
      insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
      incr count
    }
  }
  return $count
}

# Where the level's settings name output ports (output_delay_ports) and a
# delay cell (output_delay_cell), each such port's buffer gets the delay
# cell ahead of it. At the top the outputs' budgets count from the mean
# clock arrival of every register, the lanes' included, which lies later
# than the clock of the north strip's registers, and the repair on the
# routed layout, with two corners loaded, read their hold at FF 25 ps
# better than a session of that corner alone (run 007).
proc delay_output_ports {} {
  if {![info exists ::output_delay_ports]} {
    return 0
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set matched 0
    foreach pattern $::output_delay_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        insert_buffer -buffer_cell $::output_delay_cell -load_pins [list [$inst getName]/A] \
          -buffer_name port_delay -net_name port_delay_net
        incr count
      }
    }
  }
  return $count
}
