# Shift exception on the core reset synchronizers

# Shift the chains
set_case_analysis 1 [get_ports scan_en]

# Reset synchronizer flops have no scan input, so they store D in shift mode
set_false_path -hold -to [get_pins {u_reset_core/first_stage*/D u_rx_fifo/g_write_sync*/first_stage*/D}]
