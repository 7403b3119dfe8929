# vdb_top scan shift mode, in ps and fF

# each clock at 10 ns from its own port
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port skew between the two clocks, as in functional mode
set_clock_uncertainty -setup 68 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 68 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 48 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axil_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only. The kit's flops take up to 1.60 times their TT clock to
# output at SS and down to 0.67 times at FF, so with the 5% of OCV the macro's delays and checks
# are taken up to 1.69 times the view's at SS and its delays down to 0.63 times at FF. A check
# keeps the larger end at every corner, and the other end keeps the 10% of a typical-only view.
# A session that loads both corners takes both ends.
set macro_corners [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : [info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set macro_slow [expr {"slow" in $macro_corners ? 1.69 : 1.10}]
set macro_fast [expr {"fast" in $macro_corners ? 0.63 : 0.90}]
set_timing_derate -cell_delay -late $macro_slow [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early $macro_fast [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late $macro_slow [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early $macro_slow [get_lib_cells */fakeregfile_128x64]

# scan_en is held high while shifting
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axil_clk]

# Scan chains take 40% of the period each way. Chain 29 holds the register port's flops and
# shifts on axil_clk, the others on clk.
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_name $port]
  if {$name ne "scan_in\[29\]" && $name ne "scan_out\[29\]"} {
    lappend [expr {[string match scan_in* $name] ? "core_scan_in" : "core_scan_out"}] $port
  }
}
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 4000 [get_ports {scan_in[29]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[29]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[29]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[29]}]

# Functional ports are quiet while shifting, and keep the same share. Each interface counts from
# its own clock, as in functional mode.
set quiet_in [get_ports {s_edge_tdata[*] s_edge_tvalid m_dense_tready m_vertex_tready rst_n}]
set quiet_out [get_ports {s_edge_tready m_dense_tdata[*] m_dense_tvalid m_vertex_tdata[*] m_vertex_tvalid}]
set_input_delay {*}$core -max 4000 $quiet_in
set_input_delay {*}$core -min 0 $quiet_in
set_output_delay {*}$core -max 4000 $quiet_out
set_output_delay {*}$core -min 0 $quiet_out

set register_in [get_ports {axil_rst_n s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out
