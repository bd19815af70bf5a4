# Specification limits for the read response generator slice (level rrg, flat)
kind = "block"
kit = "asap7"
cells = 100000                     # twice the 50,000-instance estimate; synthesis may hold 1.5 times this

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals and clocks on M1-M7
top_supply_layer = "M9"            # M8-M9 carry the supply mesh

[power]
macro_mw.fakeram_256x64 = 2.0      # each bitmap bank and the tag map
macro_mw.fakeram_256x128 = 3.5     # the QP context

[timing]
max_slew_ns = 0.080                # data transition limit at SS; the clock limit (50 ps) is set in the SDC

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 1.111                  # 900 MHz receive pass-through

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0                   # 100 MHz register port

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # every clock shifts at 100 MHz

[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.035]    # hold, setup

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["cmp_*", "rdreq_*"]
modes = ["func"]
input_ns = [0.0, 0.590]            # host DMA is across the die
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.470]            # adjacent transmit pipeline
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rx_in_*", "rx_out_*", "rst_rx_n"]     # rst_rx_n is synchronous to clk_rx
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_*", "scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]            # slow interfaces at 40% of their clock
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]            # tester timing at 40% of the 100 MHz shift clock
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# CLOCK AND RESET PORT DRIVERS, EVERY MODE
[[timing.port]]
name = ["clk_*", "rst_*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# THROUGHPUT AND FIXED LATENCIES, FROM THE TESTBENCH
[[goal]]
figure = "bench_egress_bytes_per_cycle"   # FIGURE egress_bytes_per_cycle, workload run, 256-byte completions
min = 64.0

[[goal]]
figure = "bench_cmp_to_hdr_cycles"        # FIGURE cmp_to_hdr_cycles, worst case without contention
max = 9

[[goal]]
figure = "bench_ack_to_rdreq_cycles"      # FIGURE ack_to_rdreq_cycles, worst case without contention
max = 8

# OUTLINE OF RELEASE 2.0, AT ITS RTL FREEZE
[[goal]]
figure = "die_area_um2"                   # 1.2:1 outline at 52% of the frozen netlist's cells and macros: 37,493 um2, whole row pairs
max = 37700
