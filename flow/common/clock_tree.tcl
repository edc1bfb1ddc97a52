# ============================================================================
# clock_tree.tcl : clock tree nets and pins by query
# ============================================================================

proc is_tree_master {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]
                || [string match CKINV* $name] || [string match ICG* $name]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock input of a tree cell: A of a buffer or inverter, CLK of a gate
proc tree_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Nets of the tree, walked from the clock ports of the constraints, as
# {name {net tree_loads sinks}}. A load that is a tree cell on its clock
# input leads on to the cell's output net, and every other load is a sink.
# A trunk net is one with tree loads.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend queue [[$block findBTerm [get_full_name $source]] getNet]
      }
    }
  }
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set tree_loads {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_master [$inst getMaster]] && [tree_input $inst] eq $iterm} {
        lappend tree_loads $iterm
        set output [cell_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
    dict set nets [$net getName] [list $net $tree_loads $sinks]
  }
  return $nets
}

# Delay of a hardened block's own tree at one corner, from its timing
# model: the longest clock tree path, at the slew at its pin, which stands
# for the block's flip-flops within the block's own skew
proc block_tree_delay {pin corner} {
  set lib [flow_env FLOW_EXTRA_LIB_$corner [string map [list CORNER $corner] $::block_libs]]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $text -> template values]
      || ![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> index]} {
    error "no clock tree path in $lib"
  }
  set slews  [split $index ,]
  set delays [split $values ,]
  set slew [get_property $pin slew_max]
  for {set at 1} {$at < [llength $slews] - 1 && [lindex $slews $at] < $slew} {incr at} {}
  set s0 [lindex $slews [expr {$at - 1}]]
  set s1 [lindex $slews $at]
  set d0 [lindex $delays [expr {$at - 1}]]
  set d1 [lindex $delays $at]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
