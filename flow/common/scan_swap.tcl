# ============================================================================
# scan_swap.tcl : plain flip-flops replaced by scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage pdn
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN, pin for pin. DFFHQx4 has Q, and the scan flop has
# only QN, so its twin SDFHx4 gets an inverter on D and keeps the output net.
# Flip-flops with an asynchronous set or reset have no scan twin in the kit
# and stay as they are; the reset synchronizers are of that kind.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    return [list SDFH${size}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQ(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    return [list SDFH${size}_ASAP7_75t_$vt 1]
  }
  return {}
}

# The first stage of a synchronizer takes its D straight from a flip-flop
# of another clock, through buffers or inverters at most. It stays out of
# the chains, and so does any flip-flop that the settings name.
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc excluded {inst} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source ne ""} {
    set own_clock [clock_port_of [$inst findITerm CLK]]
    set source_clock [clock_port_of [$source findITerm CLK]]
    if {$own_clock ne $source_clock} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped  0
set inverted 0
set kept     {}
set fixed    0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    incr fixed
    continue
  }
  if {[excluded $inst]} {
    lappend kept $name
    continue
  }
  lassign $twin twin_name invert
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "Q"} {
      set pin QN
    }
    if {$pin eq "D" && $invert} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] ${name}__scan_d]
      set d_net [odb::dbNet_create $block ${name}__scan_d]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $d_net
      set net $d_net
      incr inverted
    }
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
global_connect

puts "Left out of the chains: [llength $kept]"
foreach name $kept {
  puts "  $name"
}
figure scan_swapped        $swapped
figure scan_inverted_d     $inverted
figure scan_excluded       [llength $kept]
figure flops_without_twin  $fixed
report_cell_figures
save_stage scan_swap
