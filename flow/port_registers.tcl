# Registers on port and SRAM paths
# Sign-off holds these within 0.5 ns of the mean clock arrival. Scan and reset ports reach every
# register, so only the functional ports count.
proc port_registers {} {
  concat \
    [get_fanout -from [get_ports {view_* out_credit ring_in ring_shift ring_update}] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {view_ready out_* ring_out}] -flat -startpoints_only -only_cells] \
    [get_fanout -from [get_pins {*u_macro/dout0[*] *u_macro/dout1[*]}] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_pins {*u_macro/addr* *u_macro/din0[*] *u_macro/csb* *u_macro/web0 *u_macro/wmask0[*]}] -flat -startpoints_only -only_cells]
}
