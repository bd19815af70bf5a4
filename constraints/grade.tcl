# CORNER
# Sign-off names the role of each corner. Synthesis and the flow run without one and get the slow corner's settings.
set grade_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set grade_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_role $::env(SIGNOFF_ROLE)
}
set grade_cell_late [expr {$grade_role eq "slow" ? 1.11 : 1.05}]

# OCV AND TEN-YEAR AGING
# At SS the late cell derate is 5% OCV and 6% for NBTI and HCI drift.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $grade_cell_late
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMS
# The SRAM models are typical only, so they take 10% where the cells take 5%.
set grade_srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $grade_srams
set_timing_derate -late -cell_delay [expr {$grade_cell_late + 0.05}] $grade_srams

# AGED CAPTURE CLOCK
# A gated branch ages less than the free-running trunk, so clock cells take 3% more late derate for hold.
# The same derate lengthens the launch clock of setup paths, which only adds margin there.
set_timing_derate -late -clock -cell_delay [expr {$grade_cell_late + 0.03}]

# TRANSITION LIMITS
# The limits are the SS figures and are held at every corner.
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
