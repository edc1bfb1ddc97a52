# ============================================================================
# report.tcl : extracted timing of the final layout, one corner
# ============================================================================

# One corner is loaded per session (FLOW_CORNERS), as in sign-off, so the
# grade's derates are those of that corner alone
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
if {[llength $corners] != 1} {
  error "the final report is written with exactly one corner loaded"
}
set corner [lindex $corners 0]
read_db [stage_input final]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The parasitics are those of the extract stage, as sign-off extracts
# them. The port budgets follow the built tree, so the parasitics come
# first. They are read again after the constraints, which set the port
# loads.
set spef [flow_env FLOW_SPEF ""]
if {$spef eq ""} {
  error "the final report reads the extract stage's parasitics, which FLOW_SPEF names"
}
set prefix [stage_output report_$corner]
read_spef $spef
set ::clock_tree_built 1
read_constraints
set_wire_values
read_spef $spef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
figure setup_wns_ns_$corner [format %.4f [expr {[worst_slack -max] / 1000.0}]]
figure setup_tns_ns_$corner [format %.4f [expr {[total_negative_slack -max] / 1000.0}]]
figure hold_wns_ns_$corner  [format %.4f [expr {[worst_slack -min] / 1000.0}]]
figure hold_tns_ns_$corner  [format %.4f [expr {[total_negative_slack -min] / 1000.0}]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

# Sign-off checks the slew and load of every net, constant ones too
unset_case_analysis [all_inputs]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
puts $limits
figure slew_and_load_violations [regexp -all {VIOLATED} $limits]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Slew at every pin that a clock reaches, and by clock the latency and
# skew over the flip-flops, midway between early and late, the SRAMs' lead
# on their mean, and the clock pins of hardened blocks, whose flip-flops
# follow by the delay of the block's own tree from its timing model
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

set worst_slews {}
set arrivals {}
set sram_arrivals {}
set block_arrivals {}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set slew [get_property $pin slew_max]
  if {![dict exists $worst_slews $clock] || $slew > [lindex [dict get $worst_slews $clock] 0]} {
    dict set worst_slews $clock [list $slew [get_full_name $pin]]
  }
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set master [get_property [$pin instance] ref_name]
  if {$master in $sram_masters} {
    dict lappend sram_arrivals $clock [clock_arrival $pin]
  } elseif {[regexp {_ASAP7_75t_} $master]} {
    dict lappend arrivals $clock [clock_arrival $pin]
  } else {
    set arrival [clock_arrival $pin]
    dict lappend block_arrivals $clock [list $arrival [expr {$arrival + [block_tree_delay $pin $corner]}]]
  }
}
dict for {clock worst} $worst_slews {
  lassign $worst slew pin
  figure ${clock}_slew_max_ps_$corner [format %.1f $slew]
  puts "worst slew of $clock at $pin"
}
dict for {clock times} $arrivals {
  set mean [mean $times]
  figure ${clock}_latency_min_ps_$corner  [format %.1f [tcl::mathfunc::min {*}$times]]
  figure ${clock}_latency_mean_ps_$corner [format %.1f $mean]
  figure ${clock}_latency_max_ps_$corner  [format %.1f [tcl::mathfunc::max {*}$times]]
  figure ${clock}_skew_ps_$corner         [format %.1f [spread $times]]
  if {[dict exists $sram_arrivals $clock]} {
    figure ${clock}_sram_lead_max_ps_$corner [format %.1f [expr {$mean - [tcl::mathfunc::min {*}[dict get $sram_arrivals $clock]]}]]
  }
  if {[dict exists $block_arrivals $clock]} {
    set pins   [lmap entry [dict get $block_arrivals $clock] {lindex $entry 0}]
    set inside [lmap entry [dict get $block_arrivals $clock] {lindex $entry 1}]
    figure ${clock}_block_pin_lead_min_ps_$corner [format %.1f [expr {$mean - [tcl::mathfunc::max {*}$pins]}]]
    figure ${clock}_block_pin_lead_max_ps_$corner [format %.1f [expr {$mean - [tcl::mathfunc::min {*}$pins]}]]
    figure ${clock}_block_latency_min_ps_$corner  [format %.1f [tcl::mathfunc::min {*}$inside]]
    figure ${clock}_block_latency_max_ps_$corner  [format %.1f [tcl::mathfunc::max {*}$inside]]
    figure ${clock}_hierarchy_skew_ps_$corner     [format %.1f [spread [concat $times $inside]]]
  }
}

set out [open $prefix.figures w]
foreach {name value} $stage_figures {
  puts $out [format "%-28s %s" $name $value]
}
close $out
