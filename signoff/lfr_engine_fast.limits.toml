# Limits of the 100 MHz speed grade of the light-field refocus engine
# The base limits, with the core clock at 10.0 ns and the core port budgets as their share of the period
kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# Register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# View stream, 45% of the period (5.4 ns at 12.0 ns)
[[timing.port]]
name = ["view_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Output link, 40% of the period (4.8 ns at 12.0 ns)
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[[goal]]
figure = "bench_lane_cycles"
max = 144.0

# Outline fixed at RTL freeze by the 46% utilization rule (die 3368.58 x 2116.16 um)
[[goal]]
figure = "die_area_um2"
min = 7100000.0
max = 7160000.0

# Clock network power on the workload, the base goal's 18.0 mW at 12.0 ns at the same energy a cycle
[[goal]]
figure = "clock_power_mw"
max = 21.6
