set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first and set ps and fF. The SRAM views come last.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# CELL CHOICE
# The platform bars its weakest sizes. DFFHQx4 and the low-enable flops have no scan twin, so every flop maps
# to DFFHQN for the scan swap. Flops, latches and clock gates come from LVT alone.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFL* SDFL* DHL* DLL*
    DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R
    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# The x1 and-or and or-and cells of three-by-three inputs put eight or nine pins on M1 within a few
# tracks, and the router left its last M2 shorts over them. Their x2 twins stay.
set_dont_use {AO331x1* AO332x1* AO333x1* OA331x1* OA332x1* OA333x1*}

# Scan flops are kept out of synthesis so that the swap after the floorplan finds only plain flops.
set_dont_use SDFH*

# Leakage weighs against SLVT, which must stay under a quarter of the cells. Paths between registers get 5%
# over the layout's derates, which leaves repair some room at 850 MHz.
set_layout_estimate -figures {leak_price 0.15 derate 0.05}

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
# Logic is optimised across module borders as in a flat build, and every cell then keeps its unit's path in
# its name.
set_keep_hierarchy -all -across
read_rtl -top $::env(SYNTH_TOP) -unit_per_file {*}$parameters {*}$::env(SYNTH_RTL)
set_reset_inputs {rst_core_n rst_reg_n rst_rx_n}

# Registers keep their names and polarity, and none is merged or dropped as constant, so that sign-off's
# comparison with the RTL pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates placed in the RTL stay, even where their enable is constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# CLOCK GATING
# Registers that load through an enable get a clock gate of their own, in place of the select that recirculates
# their value, where at least four bits share the enable. The free-running registers of the sprayer, the
# loss-recovery table and the path limits load in under 1% of the clocks at the workload, and each takes about
# 1.1 uW on the free-running clock against 0.03 uW behind a shut gate. The gate is the LVT ICGx2 of the RTL's own
# gates; its test enable is tied low here and joined to scan_en with the scan flops in the layout.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
write_register_record -flat $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_design_area > $out/area.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -digits 1 > $out/paths.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
