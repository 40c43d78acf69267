# Shift exception with scan_en held low

# Hold scan_en low, so the scan flops store D
set_case_analysis 0 [get_ports scan_en]

set_false_path -hold -to [get_pins {u_rx_fifo/g_write_sync*/first_stage*/D}]
