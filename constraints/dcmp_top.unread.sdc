# ============================================================================
# dcmp_top.unread.sdc : inputs that the design never reads, both modes
# ============================================================================

# The design reads no part of some inputs: the read burst's last flag, the
# protection type, and address, strobe and write data bits that no
# register uses. Their delays count from the clock's edge at the pin. With
# a reference pin in the clock tree, the timer gives such a port an arrival
# from the tree, and a port with an arrival and no load is a path end that
# no check constrains.
# An input's net carries the input's name in every netlist of the flow.
set unread_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    lappend unread_inputs $name
  }
}

proc read_inputs {ports} {
  set found {}
  foreach port $ports {
    if {[get_full_name $port] ni $::unread_inputs} {
      lappend found $port
    }
  }
  return $found
}

proc unread_inputs {ports} {
  set found {}
  foreach port $ports {
    if {[get_full_name $port] in $::unread_inputs} {
      lappend found $port
    }
  }
  return $found
}
