# ============================================================================
# grade.tcl : automotive long-life grade on the stock kit
# ============================================================================

# ----------------------------------------------------------------------------
# Corners of the session
# ----------------------------------------------------------------------------

# Sign-off loads one corner at a time and names its role in SIGNOFF_ROLE.
# A flow session that loads several corners names their roles in the Tcl
# variable grade_corners, or else in the environment variable
# GRADE_CORNERS (for example "slow fast"), and gets the larger derate of
# those corners on every cell. Without either, the slow and fast grades are
# both applied, which is never easier than either alone.
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_roles $::env(SIGNOFF_ROLE)
} elseif {[info exists ::grade_corners]} {
  set grade_roles $::grade_corners
} elseif {[info exists ::env(GRADE_CORNERS)]} {
  set grade_roles $::env(GRADE_CORNERS)
} else {
  set grade_roles {slow fast}
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# Sign-off OCV of 5%, early and late, on cells and nets
set grade_early       0.95
set grade_late        1.05

# Setup at the slow corner: 5% aging on every cell, clock cells included
set grade_setup_aging 1.05

# Hold at the fast corner: 3% aging on the capture clock's cells
set grade_hold_aging  1.03

# The SRAM views are typical only, so they take 10% in place of the 5%
set grade_sram_early  0.90
set grade_sram_late   1.10

set grade_cell_late  $grade_late
set grade_clock_late $grade_late
set grade_sram       $grade_sram_late

if {"slow" in $grade_roles} {
  set grade_cell_late  [expr {$grade_late * $grade_setup_aging}]
  set grade_clock_late [expr {max($grade_clock_late, $grade_late * $grade_setup_aging)}]
  set grade_sram       [expr {$grade_sram_late * $grade_setup_aging}]
}

# The late derate of clock cells is the capture clock's in a hold check.
# It also delays the launch clock in a setup check, which only tightens.
if {"fast" in $grade_roles} {
  set grade_clock_late [expr {max($grade_clock_late, $grade_late * $grade_hold_aging)}]
}

set_timing_derate -early $grade_early -cell_delay
set_timing_derate -early $grade_early -net_delay
set_timing_derate -late  $grade_late  -net_delay
set_timing_derate -late  -data  $grade_cell_late  -cell_delay
set_timing_derate -late  -clock $grade_clock_late -cell_delay

# SRAM macros
foreach grade_macro {fakeram_256x128 fakeram_256x64} {
  set grade_cells [get_lib_cells -quiet */$grade_macro]
  if {[llength $grade_cells]} {
    set_timing_derate -early $grade_sram_early -cell_delay $grade_cells
    set_timing_derate -late  $grade_sram       -cell_delay $grade_cells
  }
}
