# Timing constraints of lfr_engine

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads the file in mode flow, which times
# the functional clocks with the scan controls free.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set shift [expr {$mode eq "shift"}]

# Core clock period in func
# A speed grade sets CORE_PERIOD, as a Tcl or environment variable, like SIGNOFF_MODE; the base and
# its derivatives run at 12.0 ns. Shift runs at 50 ns in every grade.
if {[info exists ::CORE_PERIOD]} {
  set func_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set func_period $::env(CORE_PERIOD)
} else {
  set func_period 12.0
}
set func_period [expr {double($func_period)}]

# Core clock
set core_period [expr {$shift ? 50.0 : $func_period}]
create_clock -name clk -period $core_period [get_ports clk]

# Register ring clock
set ring_period 50.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Clock margins
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# The flow leaves both free, so that shift paths get hold repair and the reset bypass gets repaired too.
if {$mode eq "func"} {
  # Hold scan shift off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # Take register resets from the synchronizers in functional operation
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Hold scan shift on
  set_case_analysis 1 [get_ports scan_en]
  # Take every register reset straight from its pin while shifting
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Drop timing from scan_mode, which only changes between modes and is free in the flow so that
  # the nets of the reset bypass get their slew and capacitance repaired
  set_false_path -from [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Widen the derate on the SRAMs, whose only timing view is typical
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Transition limit
# The SRAM views ask for 0.04 ns on address and mask pins, which no cell meets at the slow corner.
# Those pins are held to this limit instead, the SRAM views' own default.
set_max_transition 0.5 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_half [expr {$core_period / 2.0}]
set ring_half [expr {$ring_period / 2.0}]

# View stream, 45% of the func period (5.4 ns at 12.0 ns)
set view_inputs [get_ports {view_data[*] view_valid view_first}]
set view_budget [expr {$shift ? $core_half : $func_period * 45 / 100.0}]
set_input_delay {*}$core -max $view_budget $view_inputs
set_input_delay {*}$core -min 0.0 $view_inputs
set_output_delay {*}$core -max $view_budget [get_ports view_ready]
set_output_delay {*}$core -min 0.0 [get_ports view_ready]

# Output link, 40% of the func period (4.8 ns at 12.0 ns)
set out_budget [expr {$shift ? $core_half : $func_period * 40 / 100.0}]
set_input_delay {*}$core -max $out_budget [get_ports out_credit]
set_input_delay {*}$core -min 0.0 [get_ports out_credit]
set_output_delay {*}$core -max $out_budget [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {out_data[*] out_valid}]

# Register ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring -max 25.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 25.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan, chains 0 to 7 on clk and chain 8 on ring_clk
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $core_half $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
if {$mode eq "flow"} {
  # Give scan_en the whole functional period in the flow
  # Sign-off times it only in shift, with 25 ns inside the block. Half of the 12 ns period made repair
  # build a serial buffer chain for its 4,100 loads.
  set_input_delay {*}$core -max 0.0 [get_ports scan_en]
}
set_output_delay {*}$core -max $core_half $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$ring -max $ring_half [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $ring_half [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Resets
set core_reset_budget [expr {$shift ? $core_half : 0.0}]
set_input_delay {*}$core -max $core_reset_budget [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 25.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
if {$mode ne "func"} {
  # Drop the path from the pin reset through the scan bypass to view_ready, which has no register
  # between them. The tester holds rst_n still while it shifts, so the path never carries an edge,
  # and in functional operation scan_mode is 0, which closes the bypass.
  set_false_path -from [get_ports rst_n] -to [get_ports view_ready]
}
if {$mode eq "flow"} {
  # Drop the pin reset's paths through the scan bypass to the register resets in the flow, whose
  # free scan_mode opens the bypass while the bound below holds rst_n to one func period. Sign-off
  # times them in shift, where the bypass serves, and in func scan_mode closes it. In run fast-2b
  # the flow repaired the whole reset tree against 10.0 ns and failed by 0.54 ns.
  set_false_path -from [get_ports rst_n] -to [all_registers -async_pins]
}
if {!$shift} {
  # Bound the raw core reset, which is asynchronous outside shift and reaches only its synchronizer,
  # to one func period
  set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
  # Bound the raw ring reset, which reaches only its synchronizer outside shift
  set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
}
if {$mode eq "func"} {
  # Drop the hold check of the raw core reset, which reaches only the data input of its
  # synchronizer's first stage, and which that stage samples asynchronously
  set_false_path -hold -from [get_ports rst_n]
  # Drop the removal check of the ring reset, which its synchronizer makes safe
  set_false_path -hold -from [get_ports ring_rst_n]
}

# Ring handshake between the asynchronous clocks
# The only crossings are req, ack and reload into their two-flop synchronizers, and the offer register
# into the core's staged settings. The offer is held stable while req is high, from before the core
# sees req until after the ring sees ack, so each path needs a bound on its delay and no hold check.

# Bound req and the offer into the core to one func period of the core clock
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound ack and reload into the ring to one func period of the core clock
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold on the crossings into the core, which the handshake makes safe
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold on the crossings into the ring, which its synchronizers make safe
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
