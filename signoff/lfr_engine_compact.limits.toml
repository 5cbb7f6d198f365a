# Limits of the light-field refocus engine, compact derivative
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
period_ns = 12.0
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

# View stream
[[timing.port]]
name = ["view_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# Output link
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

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

# Outline by the same utilization rule at 60%: core about 5.38 mm2, die at most 5.50 mm2
[[goal]]
figure = "die_area_um2"
max = 5500000.0

# Clock network power on the workload, at most about 72% of release 1.0's 25.0 mW
[[goal]]
figure = "clock_power_mw"
max = 18.0
