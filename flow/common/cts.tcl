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

# Fences that the level's settings keep through placement only
if {[info exists placement_fences]} {
  foreach name $placement_fences {
    set group [$block findGroup $name]
    if {$group ne "NULL"} {
      odb::dbGroup_destroy $group
    }
    set region [$block findRegion $name]
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}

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

# A level's settings may keep the tree to the stronger buffers
if {[info exists clock_tree_buffers]} {
  set clock_buffers $clock_tree_buffers
}

# A level with a trunk of its own (steps.tcl) has the tree built on the
# trunk's last net and on the other clocks' pins
set tree_roots {}
if {[info commands build_clock_trunk] ne ""} {
  set tree_roots [list -clk_nets [build_clock_trunk]]
}

clock_tree_synthesis \
  -root_buf                 $clock_root_buffer \
  -buf_list                 $clock_buffers \
  -max_skew                 $clock_max_skew \
  -distance_between_buffers $clock_buffer_span \
  -apply_ndr                none \
  {*}$tree_roots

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

# A hardened block's clock pin is the root of the block's own tree, so its
# net is a trunk net and routes on the clock layers. Such a pin gets a
# buffer of its own where its net reaches other sinks.
set block_clock_pins {}
dict for {name entry} [clock_tree_nets] {
  lassign $entry net tree_loads sinks
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
      lappend block_clock_pins $iterm
    }
  }
}
foreach iterm $block_clock_pins {
  if {[llength [[$iterm getNet] getITerms]] > 2} {
    insert_buffer -buffer_cell [lindex $clock_buffers end-1] -load_pins [list [get_full_name [sta_pin $iterm]]] \
      -buffer_name clkbuf_block -net_name clknet_block
  }
}
figure block_clock_pins [llength $block_clock_pins]

# Where the level's settings give a slew aim, every net above the leaf
# buffers whose slew at SS passes clock_resize_ps gets the strongest buffer
# as driver, and a net over the aim that has one already gets another
# halfway to its loads. Long branches, as those across a row of lanes, came
# out of the tree with weaker drivers or over 100 um of wire. A new buffer
# lengthens its branch, so the aim is the higher figure.
proc clock_nets_over {limit} {
  set found {}
  dict for {name entry} [clock_tree_nets] {
    lassign $entry net tree_loads sinks
    set driver [net_driver $net]
    if {![llength $tree_loads] || $driver eq ""} {
      continue
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
    }
    if {$slew > $limit && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend found $net
    }
  }
  return $found
}

if {[info exists clock_slew_aim_ps]} {
  set strongest [lindex $clock_buffers end]
  set resized 0
  set halved 0
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    foreach net [clock_nets_over $clock_resize_ps] {
      set inst [[net_driver $net] getInst]
      if {[[$inst getMaster] getName] ne $strongest} {
        replace_cell [get_cells [$inst getName]] $strongest
        incr resized
      }
    }
    estimate_parasitics -placement
    foreach net [clock_nets_over $clock_slew_aim_ps] {
      set inst [[net_driver $net] getInst]
      if {[[$inst getMaster] getName] ne $strongest} {
        continue
      }
      set x 0.0
      set y 0.0
      set loads [lsearch -all -inline -not [$net getITerms] [net_driver $net]]
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x / double([llength $loads])}]
        set y [expr {$y + $load_y / double([llength $loads])}]
      }
      lassign [$inst getLocation] driver_x driver_y
      set middle [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
      insert_buffer -net [$net getName] -buffer_cell $strongest -location $middle \
        -buffer_name clkbuf_half -net_name clknet_half
      incr halved
    }
    legal_placement
  }
  figure clock_drivers_resized $resized
  figure clock_nets_halved     $halved
}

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

# A level with tap points of its own balances them once the trees below
# the taps stand
if {[info commands balance_clock_taps] ne ""} {
  balance_clock_taps
}

# ----------------------------------------------------------------------------
# Block clock lead
# ----------------------------------------------------------------------------

# A hardened block's clock pin must lead the level's flip-flops by the
# delay of the block's own tree, which its timing model gives. The tree
# builder balances the pin only in part, since the model's shortest clock
# path (the block's early SRAM clocks) counts as much as its longest. Each
# block's own buffer therefore takes its clock from the net up the tree,
# passing buffers only, that brings the block's flip-flops nearest the
# mean of the level's own at SS. The buffer, the strongest, stands halfway
# between that net's driver and the block's pin, and a choice that would
# leave a clock pin of the nets it touches over the level's slew aim is not
# taken.
set block_leads 0
if {[llength $block_clock_pins]} {
  estimate_parasitics -placement
  set level_means {}
  dict for {name entry} [clock_tree_nets] {
    lassign $entry net tree_loads sinks
    foreach iterm $sinks {
      set pin [sta_pin $iterm]
      if {![[[$iterm getInst] getMaster] isBlock] && [get_property $pin is_register_clock]} {
        dict lappend level_means [get_name [lindex [get_property $pin clocks] 0]] [clock_arrival $pin SS]
      }
    }
  }
  dict for {clock arrivals} $level_means {
    dict set level_means $clock [mean $arrivals]
  }

  foreach iterm $block_clock_pins {
    set pin     [sta_pin $iterm]
    set target  [expr {[dict get $level_means [get_name [lindex [get_property $pin clocks] 0]]] - [block_tree_delay $pin SS]}]
    set own_net [$iterm getNet]
    set buffer  [[net_driver $own_net] getInst]
    replace_cell [get_cells [$buffer getName]] [lindex $clock_buffers end]
    set buffer  [$block findInst [$buffer getName]]
    set input   [tree_input $buffer]
    set pin_box [$iterm getBBox]
    set start   [$input getNet]
    set home    [$buffer getLocation]
    set best    $start
    set best_location $home
    set best_miss [expr {abs([clock_arrival $pin SS] - $target)}]
    set net     $start
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[tree_input [$driver getInst]] getNet]
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set location [list [expr {($driver_x + [$pin_box xMin]) / 2}] [expr {($driver_y + [$pin_box yMin]) / 2}]]
      $input disconnect
      $input connect $net
      $buffer setLocation {*}$location
      estimate_parasitics -placement
      set arrival [clock_arrival $pin SS]
      set slew [worst_clock_slew [list $net $own_net]]
      puts [format "%s from %s: %.1f ps against %.1f, clock slew %.1f ps" [get_full_name $pin] [$net getName] $arrival $target $slew]
      if {$slew <= $clock_slew_aim_ps && abs($arrival - $target) < $best_miss} {
        set best $net
        set best_location $location
        set best_miss [expr {abs($arrival - $target)}]
      }
      if {$arrival < $target} {
        break
      }
    }
    $input disconnect
    $input connect $best
    $buffer setLocation {*}$best_location
    if {$best ne $start} {
      incr block_leads
    }
    estimate_parasitics -placement
    puts [format "%s: clock from %s, %.1f ps from its aim at SS" [get_full_name $pin] [$best getName] $best_miss]
  }
  legal_placement
}
figure block_clock_leads $block_leads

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
legal_placement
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

# Most inputs have a hold buffer now, and the rest get a port buffer, as
# does every output that logic drives
figure port_buffers [buffer_input_ports BUFx4_ASAP7_75t_L]
figure output_port_buffers [buffer_output_ports BUFx4_ASAP7_75t_L]
figure output_port_delays [delay_output_ports]
legal_placement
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

# Tree pins by clock: flip-flops, SRAMs and the clock pins of hardened
# blocks, whose own trees the blocks' timing models give
proc pin_clock {pin} {
  return [get_name [lindex [get_property $pin clocks] 0]]
}

set tree [clock_tree_nets]
set tree_cells 0
set register_pins {}
set sram_pins {}
set block_pins {}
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
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $sram_masters} {
      dict lappend sram_pins [pin_clock $pin] $pin
    } elseif {[$master isBlock]} {
      dict lappend block_pins [pin_clock $pin] $pin
    } elseif {[get_property $pin is_register_clock]} {
      dict lappend register_pins [pin_clock $pin] $pin
    }
  }
}
figure clock_tree_cells $tree_cells

# Latency and skew over each clock's flip-flops, the SRAMs' lead on their
# mean, and each block's clock pin, whose arrival with the block's own tree
# gives the skew through the hierarchy
foreach scene {SS FF} {
  dict for {clock pins} $register_pins {
    set arrivals [lmap pin $pins {clock_arrival $pin $scene}]
    set mean [mean $arrivals]
    figure ${clock}_latency_min_ps_$scene  [format %.1f [tcl::mathfunc::min {*}$arrivals]]
    figure ${clock}_latency_mean_ps_$scene [format %.1f $mean]
    figure ${clock}_latency_max_ps_$scene  [format %.1f [tcl::mathfunc::max {*}$arrivals]]
    figure ${clock}_skew_ps_$scene         [format %.1f [spread $arrivals]]
    if {[dict exists $sram_pins $clock]} {
      set leads [lmap pin [dict get $sram_pins $clock] {expr {$mean - [clock_arrival $pin $scene]}}]
      figure ${clock}_sram_lead_min_ps_$scene [format %.1f [tcl::mathfunc::min {*}$leads]]
      figure ${clock}_sram_lead_max_ps_$scene [format %.1f [tcl::mathfunc::max {*}$leads]]
      if {[tcl::mathfunc::max {*}$leads] > $sram_lead_bound_ps} {
        error "an SRAM clock of $clock leads the flip-flops by more than $sram_lead_bound_ps ps at $scene"
      }
    }
    if {[dict exists $block_pins $clock]} {
      set leads {}
      set inside {}
      foreach pin [dict get $block_pins $clock] {
        set arrival [clock_arrival $pin $scene]
        set delay [block_tree_delay $pin $scene]
        lappend leads [expr {$mean - $arrival}]
        lappend inside [expr {$arrival + $delay}]
        puts [format "%s %s: clock pin at %.1f ps, its flip-flops at %.1f ps" $scene [get_full_name $pin] $arrival [expr {$arrival + $delay}]]
      }
      figure ${clock}_block_pin_lead_min_ps_$scene [format %.1f [tcl::mathfunc::min {*}$leads]]
      figure ${clock}_block_pin_lead_max_ps_$scene [format %.1f [tcl::mathfunc::max {*}$leads]]
      figure ${clock}_block_latency_min_ps_$scene  [format %.1f [tcl::mathfunc::min {*}$inside]]
      figure ${clock}_block_latency_max_ps_$scene  [format %.1f [tcl::mathfunc::max {*}$inside]]
      figure ${clock}_hierarchy_skew_ps_$scene     [format %.1f [spread [concat $arrivals $inside]]]
    }
  }
}

# Slew at every pin of each clock's tree, worst of the corners loaded
set worst_slews {}
foreach pin $clock_pins {
  set clock [pin_clock $pin]
  set slew [get_property $pin slew_max]
  if {![dict exists $worst_slews $clock] || $slew > [lindex [dict get $worst_slews $clock] 0]} {
    dict set worst_slews $clock [list $slew [get_full_name $pin]]
  }
}
dict for {clock worst} $worst_slews {
  lassign $worst slew pin
  figure ${clock}_slew_max_ps [format %.1f $slew]
  puts "worst slew of $clock at $pin"
}

report_cell_figures
report_timing_figures
report_worst_slack -min -digits 1
figure hold_wns_ns [format %.4f [expr {[worst_slack -min] / 1000.0}]]
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage cts
