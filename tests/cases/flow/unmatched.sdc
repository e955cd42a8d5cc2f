source constraints/cording_scc.sdc
set_input_delay 1.0 -clock clk [get_ports tdm_rx_frame]
