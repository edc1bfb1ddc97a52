# ============================================================================
# cts.tcl : clock tree, SRAM clock lead, timing repair
# ============================================================================

# Setup is repaired at SS and hold at FF, so both corners are loaded
if {![info exists ::env(FLOW_CORNERS)]} {
  set ::env(FLOW_CORNERS) "SS FF"
}
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] repair.tcl]
open_stage place
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Strong buffers keep the clock edge under its 50 ps limit at SS. SLVT
# buffers cut the insertion delay by a tenth, and with it the derates'
# share of every hold check at the ports. The macros' clock pins are sinks
# of the same tree as the flip-flops. Without a bound on the distance
# between its buffers the tree left trunk nets at the 50 ps limit, and 80 um
# brought them to 40 ps. The trunk gets no wider spacing: with it the
# router found fewer free tracks on the clock layers beside the pins, and
# reached more of them with jogs on the layers below.
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew     30
set clock_buffer_span  80

clock_tree_synthesis \
  -root_buf                 $clock_root_buffer \
  -buf_list                 $clock_buffers \
  -max_skew                 $clock_max_skew \
  -distance_between_buffers $clock_buffer_span \
  -apply_ndr                none

# Every clock net above the leaf buffers routes on the clock layers, and
# the router gives the clock layers only to nets that reach no clock pin of
# a register or macro. A net that drives both tree cells and sinks gets a
# buffer in front of its sinks, so that it holds tree cells alone.
set mixed 0
dict for {name entry} [clock_tree_nets] {
  lassign $entry net tree_loads sinks
  if {[llength $tree_loads] && [llength $sinks]} {
    set loads [lmap iterm $sinks {get_full_name [sta_pin $iterm]}]
    insert_buffer -buffer_cell [lindex $clock_buffers end-1] -load_pins $loads \
      -buffer_name clkleaf_split -net_name clknet_leaf_split
    incr mixed
  }
}
figure clock_nets_split $mixed

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clock arrival at [get_full_name $pin] in $scene"
}

# The SRAMs need 50 ps of hold on every input at each corner, more than
# the short paths from the table builder give at FF. Such an SRAM takes
# its clock from higher in the tree instead of padding its inputs. A
# branch buffer is hung on a net above the SRAM's own, next to that net's
# driver, and drives the SRAM's leaf buffer over a trunk net of its own,
# so that the nets above keep their slew. The nets above are tried from
# the nearest up, passing buffers only and never a clock gate, so a gated
# SRAM stays gated. The first whose lead covers the SRAM's hold miss at FF,
# with the margin of the hold repair below, and that leaves every clock pin
# of the nets it touches at most sram_lead_slew_ps, is kept; else the one
# with the largest such lead. A miss under sram_lead_least_ps is left to
# hold repair, which pads it with a few delay cells. The lead is a stated,
# bounded skew on purpose: a net is taken only with sram_lead_reserve_ps in
# hand for routing, and the stage fails if the lead leaves its bound.
set hold_margin_ps      10
set sram_lead_least_ps  20
set sram_lead_slew_ps   45
set sram_lead_bound_ps  90
set sram_lead_reserve_ps 10
set sram_branch_buffer  BUFx16f_ASAP7_75t_SL

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] is_register_clock]} {
        lappend srams $iterm
      }
    }
  }
}

proc worst_clock_slew {nets} {
  set slew 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $slew
}

estimate_parasitics -placement
set sram_branches 0
foreach clock_pin $srams {
  set inst   [$clock_pin getInst]
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set slack  [get_property [lindex [find_timing_paths -to $inputs -path_delay min -scene FF] 0] slack]
  set need   [expr {$hold_margin_ps - $slack}]
  puts [format "SRAM %s: hold slack at FF %.1f ps" [$inst getName] $slack]
  if {$need < $sram_lead_least_ps} {
    continue
  }

  # The SRAM's leaf buffer, one of its own
  set leaf_net [$clock_pin getNet]
  set leaf [[net_driver $leaf_net] getInst]
  if {[llength [$leaf_net getITerms]] > 2} {
    set pin [get_full_name [sta_pin $clock_pin]]
    set leaf [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [list $pin] \
                -buffer_name clkbuf_sram -net_name clknet_sram]
    set leaf [$block findInst [get_full_name $leaf]]
    set leaf_net [[cell_output $leaf] getNet]
    estimate_parasitics -placement
  }
  set feed [tree_input $leaf]
  set own_net [$feed getNet]
  set own [clock_arrival [sta_pin $feed] FF]
  set own_slow [clock_arrival [sta_pin $feed] SS]

  # The branch buffer, moved from net to net up the tree
  set branch [insert_buffer -buffer_cell $sram_branch_buffer -load_pins [list [get_full_name [sta_pin $feed]]] \
                -buffer_name clkbuf_sram_branch -net_name clknet_sram_branch]
  set branch [$block findInst [get_full_name $branch]]
  set branch_input [tree_input $branch]
  set branch_net [[cell_output $branch] getNet]

  set best ""
  set best_lead 0.0
  set net $own_net
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    $branch_input disconnect
    $branch_input connect $net
    $branch setLocation {*}[[$driver getInst] getLocation]
    estimate_parasitics -placement
    set lead [expr {$own - [clock_arrival [sta_pin $feed] FF]}]
    set lead_slow [expr {$own_slow - [clock_arrival [sta_pin $feed] SS]}]
    set slew [worst_clock_slew [list $net $branch_net $leaf_net]]
    puts [format "  from %s: %.1f ps earlier at FF and %.1f at SS, clock slew %.1f ps" \
            [$net getName] $lead $lead_slow $slew]
    if {$slew <= $sram_lead_slew_ps && $lead_slow <= $sram_lead_bound_ps - $sram_lead_reserve_ps
        && $lead > $best_lead} {
      set best $net
      set best_lead $lead
    }
    if {$best_lead >= $need || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[tree_input [$driver getInst]] getNet]
  }

  if {$best eq ""} {
    $feed disconnect
    $feed connect $own_net
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $branch_net
    puts [format "SRAM %s: no lead within the slew limit, left to hold repair" [$inst getName]]
  } else {
    $branch_input disconnect
    $branch_input connect $best
    $branch setLocation {*}[[[net_driver $best] getInst] getLocation]
    incr sram_branches
    puts [format "SRAM %s: clock from %s, %.1f ps earlier at FF" [$inst getName] [$best getName] $best_lead]
  }
  estimate_parasitics -placement
}
figure sram_clock_branches $sram_branches

# ----------------------------------------------------------------------------
# Short trunk nets
# ----------------------------------------------------------------------------

# A trunk net whose driver and load stand side by side in one row, as a
# clock gate and the buffer behind it, was joined on M2 between the pins,
# off the clock layers. Such a load is moved under its driver's output pin,
# and the legalizer puts it into the row above or below, where the net
# becomes a via stack.
set short_trunk_um 3.0

proc short_trunk_loads {} {
  set reach [expr {round($::short_trunk_um * $::dbu)}]
  set found {}
  dict for {name entry} [clock_tree_nets] {
    lassign $entry net tree_loads sinks
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set from [$driver getBBox]
    set from_row [[$driver getInst] getBBox]
    foreach iterm $tree_loads {
      set to [$iterm getBBox]
      set to_row [[$iterm getInst] getBBox]
      set offset [expr {([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2}]
      if {abs($offset) < $reach && [$from_row yMin] < [$to_row yMax] && [$to_row yMin] < [$from_row yMax]} {
        lappend found [list [$iterm getInst] $offset]
      }
    }
  }
  return $found
}

foreach entry [short_trunk_loads] {
  lassign $entry inst offset
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $offset}] $y
}
detailed_placement
figure short_trunk_nets_left [llength [short_trunk_loads]]

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the constraints read again now that the tree is built
set ::clock_tree_built 1
read_constraints
set_wire_values
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired with the margin above, for routing and for flat timing
# at the top. The kit's delay cells take a third as many cells as buffers
# for the same hold, so hold repair alone may use them.
set cells_before [llength [$block getInsts]]
repair_design_every_mode -placement

# Setup repair also trades spare slack for area, by cells sized down on
# paths that meet, which then cost hold buffers. It runs only on a miss.
if {[worst_slack -max] < 0} {
  repair_timing -setup
}
set cells_setup [llength [$block getInsts]]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin_ps
set cells_hold [llength [$block getInsts]]

# Most inputs have a hold buffer now, and the rest get a port buffer
figure port_buffers [buffer_input_ports BUFx4_ASAP7_75t_L]
detailed_placement
optimize_mirroring
check_placement -verbose
figure setup_repair_cells [expr {$cells_setup - $cells_before}]
figure hold_repair_cells  [expr {$cells_hold - $cells_setup}]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies
check_macros
check_constraints cts

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set tree [clock_tree_nets]
set tree_cells 0
set register_pins {}
set sram_pins {}
set clock_pins {}
dict for {name entry} $tree {
  lassign $entry net tree_loads sinks
  foreach iterm $tree_loads {
    incr tree_cells
    lappend clock_pins [sta_pin $iterm] [sta_pin [cell_output [$iterm getInst]]]
  }
  foreach iterm $sinks {
    set pin [sta_pin $iterm]
    lappend clock_pins $pin
    if {[[[$iterm getInst] getMaster] getName] in $sram_masters} {
      lappend sram_pins $pin
    } elseif {![[[$iterm getInst] getMaster] isBlock] && [get_property $pin is_register_clock]} {
      lappend register_pins $pin
    }
  }
}
figure clock_tree_cells $tree_cells

# Latency and skew over the flip-flops, and the SRAMs' lead on their mean
foreach scene {SS FF} {
  set arrivals [lmap pin $register_pins {clock_arrival $pin $scene}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure clock_latency_min_ps_$scene  [format %.1f [tcl::mathfunc::min {*}$arrivals]]
  figure clock_latency_mean_ps_$scene [format %.1f $mean]
  figure clock_latency_max_ps_$scene  [format %.1f [tcl::mathfunc::max {*}$arrivals]]
  figure clock_skew_ps_$scene         [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  set leads [lmap pin $sram_pins {expr {$mean - [clock_arrival $pin $scene]}}]
  if {[llength $leads]} {
    figure sram_clock_lead_min_ps_$scene [format %.1f [tcl::mathfunc::min {*}$leads]]
    figure sram_clock_lead_max_ps_$scene [format %.1f [tcl::mathfunc::max {*}$leads]]
    if {[tcl::mathfunc::max {*}$leads] > $sram_lead_bound_ps} {
      error "an SRAM clock leads the flip-flops by more than $sram_lead_bound_ps ps at $scene"
    }
  }
}

# Slew at every pin of the tree, worst of the corners loaded
set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
figure clock_slew_max_ps [format %.1f $worst_slew]
puts "worst clock slew at $worst_pin"

report_cell_figures
report_timing_figures
report_worst_slack -min -digits 1
figure hold_wns_ns [format %.4f [expr {[worst_slack -min] / 1000.0}]]
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage cts
