# Times in ps, loads in fF.

# CLOCKS
set core_period 1176
set rx_period 1111
set reg_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode, which also holds the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# GRADE
source [file join [file dirname [info script]] grade.tcl]

# PORT BUDGETS
if {[file exists /opt/signoff/sdc.tcl]} {
    source /opt/signoff/sdc.tcl
}
# Without the sign-off helper, port delays count from the clock's edge. That is right only while clocks are
# ideal, so a built tree stops here instead.
if {[llength [info commands at_mean_arrival]] == 0} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        error "port budgets need at_mean_arrival from the sign-off helper once the clock tree is built"
    }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
}
set core_outside [at_mean_arrival clk_core]
set rx_outside [at_mean_arrival clk_rx]
set reg_outside [at_mean_arrival clk_reg]

# CLK_CORE: COMPLETIONS IN AND READ REQUESTS OUT
set host_inputs [get_ports {cmp_valid cmp_data* cmp_side* rdreq_ready}]
set host_outputs [get_ports {cmp_ready rdreq_valid rdreq_data*}]
set_input_delay {*}$core_outside -max 590 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 590 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# CLK_CORE: ACK RECORDS IN
set_input_delay {*}$core_outside -max 530 [get_ports {ack_valid ack_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ack_valid ack_data*}]
set_output_delay {*}$core_outside -max 530 [get_ports ack_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ack_ready]

# CLK_CORE: EGRESS OUT
set egress_outputs [get_ports {egr_valid egr_sop egr_eop egr_data* egr_hdr*}]
set_input_delay {*}$core_outside -max 470 [get_ports egr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_ready]
set_output_delay {*}$core_outside -max 470 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# CLK_RX: RECEIVE PASS-THROUGH
# rst_rx_n is synchronous to clk_rx and gets the bus's budget.
set rx_inputs [get_ports {rx_in_valid rx_in_data* rst_rx_n}]
set rx_outputs [get_ports {rx_out_valid rx_out_data*}]
set_input_delay {*}$rx_outside -max 500 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_output_delay {*}$rx_outside -max 500 $rx_outputs
set_output_delay {*}$rx_outside -min 0 $rx_outputs

# CLK_REG: REGISTER PORT
set reg_inputs [get_ports {reg_psel reg_penable reg_pwrite reg_paddr* reg_pwdata*}]
set reg_outputs [get_ports {reg_prdata* reg_pready reg_pslverr}]
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# SCAN PORTS
# Chains 0 to 15 shift on clk_core, 16 and 17 on clk_rx and 18 on clk_reg. scan_en reaches all three.
foreach {clock outside period chains} [list \
        clk_core $core_outside $core_period {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} \
        clk_rx $rx_outside $rx_period {16 17} \
        clk_reg $reg_outside $reg_period {18}] {
    set chain_inputs [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
    set chain_outputs [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
    set_input_delay {*}$outside -max [expr {0.4 * $period}] $chain_inputs
    set_input_delay {*}$outside -min 0 $chain_inputs
    set_output_delay {*}$outside -max [expr {0.4 * $period}] $chain_outputs
    set_output_delay {*}$outside -min 0 $chain_outputs
    set_input_delay {*}$outside -max [expr {0.4 * $period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}

# CLK_REG AND CLK_CORE: REGISTER PORT HANDSHAKE
# Request and acknowledge cross a four-phase handshake through two-stage synchronizers, and the address, write
# data and read data are held while it runs. A bound of one core period keeps each held word settled before the
# synchronized request can use it in the core.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The same bound on the way back keeps the read data and the core's reset state settled before the synchronized
# acknowledge reaches the register side.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are asynchronous, so hold has no meaning on these paths. The bound above stays in force.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Likewise for the acknowledge, read data and reset state going back to the register side.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ASYNCHRONOUS RESETS
# rst_core_n and rst_reg_n assert at the reset synchronizers without a clock and are released by them in each
# domain. One core period bounds the wire and buffers from the pins to the synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]
# The resets carry no clock at the pins, so there is no hold check to keep. The bound above stays in force.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
