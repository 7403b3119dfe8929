# One partition copy three times slower, so its registers see clk far later than the rest
set_timing_derate -cell_delay -early 3.0 [get_cells u_partition2/*]
set_timing_derate -cell_delay -late 3.0 [get_cells u_partition2/*]
