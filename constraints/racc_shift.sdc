# racc scan shift mode (ps, fF)

# Shift clock
# The tester drives the same 100 MHz shift clock on both clock ports. We keep one clock per
# port, with equal waveforms, so each domain's ports count from their own registers.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Lane clock pins
# The lane views carry no derates, so checks at the lane inputs get the lane's missing 5% as extra
# uncertainty, as in functional mode.
set_clock_uncertainty -setup [expr {28 + 22}] [get_pins u_lane*/clk]
set_clock_uncertainty -hold [expr {8 + 21}] [get_pins u_lane*/clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan held on
# Shift mode keeps every flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM inside each lane has only a typical view, so its arcs get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# The lane views' clock-to-output arcs are taken with the slowest lane clock, so their early derate is
# 0.88, as in functional mode.
set_timing_derate -early -cell_delay 0.88 [get_cells u_lane*]

source /opt/signoff/sdc.tcl
set port_budget [expr {0.4 * $shift_period}]

# clk ports, with scan chains 0 to 31
set clk_in {rst_n op_valid op_data[*] dr_ready scan_en}
set clk_out {op_ready dr_valid dr_data[*]}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend clk_in "scan_in\[$chain\]"
    lappend clk_out "scan_out\[$chain\]"
}
set clk_in [get_ports $clk_in]
set clk_out [get_ports $clk_out]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_budget $clk_in
set_input_delay {*}$outside -min 0 $clk_in
set_output_delay {*}$outside -max $port_budget $clk_out
set_output_delay {*}$outside -min 0 $clk_out

# cfg_clk ports, with scan chains 32 to 35
set outside [at_mean_arrival cfg_clk]
set cfg_in [get_ports {cfg_rst_n s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
    scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set cfg_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid cfg_irq
    scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set_input_delay {*}$outside -max $port_budget $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set_output_delay {*}$outside -max $port_budget $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out
