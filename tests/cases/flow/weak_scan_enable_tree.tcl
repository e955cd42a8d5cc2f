# the scan-enable tree held to the smallest buffer: its upper nets break the slew limit
set scan_enable_buffers {sg13g2_buf_1}
