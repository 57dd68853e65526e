# racc functional mode (ps, fF)

# clk
set clk_period 941
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Lane clock pins
# write_timing_model leaves the derates out of the lane views, so a check at a lane input misses 5% of
# the lane's path from that pin and of its clock tree. Those checks get the missing share as uncertainty
# on top of the clock's own, taken as the most over the lane inputs at any corner (SS: 22 ps for setup,
# 21 ps for hold). In a flat session these are hierarchical pins, which the clock never passes, and the
# derates reach the lane's own cells.
set_clock_uncertainty -setup [expr {28 + 22}] [get_pins u_lane*/clk]
set_clock_uncertainty -hold [expr {8 + 21}] [get_pins u_lane*/clk]

# cfg_clk
# The generator divides clk by two, so cfg_clk is a related clock on its own port. Its rising
# edge reaches the pin 0 to 20 ps after the matching clk edge, which we give as source latency.
set cfg_period [expr {2 * $clk_period}]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late 20 [get_clocks cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) eq "1"} {
    # The flow leaves scan_en free, because repair skips a net held constant and the scan inputs
    # would get no hold repair. It only switches in shift mode at 100 MHz, so its paths get ten
    # clk cycles or five cfg_clk cycles for setup.
    set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks cfg_clk]
    set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks cfg_clk]
} else {
    # Functional mode keeps every scan mux and clock gate test enable at its functional value.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written with TOP_VIEWS set, because write_timing_model would count the driver into every arc.
if {![info exists ::env(TOP_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM inside each lane has only a typical view, so its arcs get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# The lane views take each clock-to-output with the slowest clock that the top may deliver at a lane's clk
# pin (120 ps), which puts their early arcs up to 19 ps late at SS and 12 ps at FF. Those arcs get an early
# derate of 0.88 instead of 0.95, so that hold from the lanes stays on the safe side. In a flat session
# these are hierarchical instances, which the derate does not reach.
set_timing_derate -early -cell_delay 0.88 [get_cells u_lane*]

source /opt/signoff/sdc.tcl

# Operand port
set outside [at_mean_arrival clk]
set operand_in [get_ports {op_valid op_data[*]}]
set_input_delay {*}$outside -max 420 $operand_in
set_input_delay {*}$outside -min 0 $operand_in
set_output_delay {*}$outside -max 420 [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# Drain port
set_input_delay {*}$outside -max 375 [get_ports dr_ready]
set_input_delay {*}$outside -min 0 [get_ports dr_ready]
set drain_out [get_ports {dr_valid dr_data[*]}]
set_output_delay {*}$outside -max 375 $drain_out
set_output_delay {*}$outside -min 0 $drain_out

# Scan ports of the lane chains, which also carry the top's clk flops
set scan_in_clk {scan_en}
set scan_out_clk {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend scan_in_clk "scan_in\[$chain\]"
    lappend scan_out_clk "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports $scan_in_clk]
set_input_delay {*}$outside -min 0 [get_ports $scan_in_clk]
set_output_delay {*}$outside -max $scan_budget [get_ports $scan_out_clk]
set_output_delay {*}$outside -min 0 [get_ports $scan_out_clk]

# AXI4-Lite port and interrupt
set outside [at_mean_arrival cfg_clk]
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid cfg_irq}]
set_input_delay {*}$outside -max 940 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 940 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# Scan chains 32 to 35 run on cfg_clk
set scan_in_cfg [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set scan_out_cfg [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set scan_budget [expr {0.4 * $cfg_period}]
set_input_delay {*}$outside -max $scan_budget $scan_in_cfg
set_input_delay {*}$outside -min 0 $scan_in_cfg
set_output_delay {*}$outside -max $scan_budget $scan_out_cfg
set_output_delay {*}$outside -min 0 $scan_out_cfg

# Resets
# rst_n and cfg_rst_n are asynchronous at the pins and each enters its own two-flop
# synchronizer. We bound the wire to the first stage to one clk period and drop the hold
# check, which has no meaning for an input with no clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
