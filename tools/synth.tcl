# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

# Arguments, as name and value pairs
set options [dict create threads 1 views {} blackbox {}]
foreach {name value} $argv {
  dict set options $name $value
}
foreach name {design out sdc files} {
  if {![dict exists $options $name]} {
    error "synth.tcl needs the argument $name"
  }
}
set design [dict get $options design]
set out    [dict get $options out]
file mkdir $out/reports

set_thread_count [dict get $options threads]

# ============================================================================
# Libraries
# ============================================================================

# LVT and SLVT cells at SS, then the SRAMs' typical views. The first file
# sets the units (ps, fF).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef -library $lef_dir/$macro.lef
}

# Hardened blocks, by their slow Liberty view and their LEF
foreach view [dict get $options views] {
  if {[string match *.lef $view]} {
    read_lef -library $view
  } else {
    read_liberty $view
  }
}

# Wire values of the kit
flow_source $platform/setRC.tcl

# ============================================================================
# Cells
# ============================================================================

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops, clock gates and latches
# come only from the source, and the flow's own bars hold here too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL*}

# ============================================================================
# Design
# ============================================================================

read_slang -top $design {*}[dict get $options files]
foreach module [dict get $options blackbox] {
  read_rtl -blackbox $module
}


# Registers keep the source's names and stay one to one, so that the layout
# can be proved against the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates stay as instantiated, also where their enable is constant
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The reset synchronizers' scan-mode bypass stays as instantiated
set_dont_touch [get_cells -quiet -hierarchical *u_bypass_*]

# Constraints of the functional mode, with the grade of the slow corner
set grade_corners slow
read_sdc -read_dir /opt/signoff [dict get $options sdc]


# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/synth.stages

write_netlist -flat $out/synth.v
write_register_record $out/reports/synth.registers.tsv

# ============================================================================
# Reports
# ============================================================================

report_results                     > $out/reports/synth.results.txt
report_cell_usage -flat            > $out/reports/synth.cells.txt
report_estimate -path_count 4      > $out/reports/synth.estimate.txt
report_checks -path_count 20       > $out/reports/synth.paths.txt
report_check_types -violators      > $out/reports/synth.rules.txt

# Figures
# Cells count without the macros, as the kit's standard cells do.
set cells  0
set slvt   0
set flops  0
set gates  0
set area   0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    continue
  }
  set master [get_property $cell ref_name]
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr gates
  }
}
set figures [open $out/reports/synth.figures w]
foreach {name value} [list \
    cells          $cells \
    flops          $flops \
    clock_gates    $gates \
    slvt_cells     $slvt \
    slvt_pct       [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
    cell_area_um2  [format %.1f $area] \
    setup_wns_ps   [format %.1f [worst_slack -max]] \
    setup_tns_ps   [format %.1f [total_negative_slack -max]]] {
  puts [format "figure %-16s %s" $name $value]
  puts $figures [format "%-16s %s" $name $value]
}
close $figures
