source constraints/cording_scc.sdc
unset_output_delay -clock clk [get_ports m_axis_tlast]
