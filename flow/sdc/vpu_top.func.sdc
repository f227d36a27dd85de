source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
# The gate passes every other clk pulse, so cfg_clk rises with clk edge 1,
# falls with edge 2 and rises again with edge 5.
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_cfg_clock.u_gate.u_icg/GCLK]
set_clock_uncertainty -setup 40 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# scan enable
# Held low in functional mode. The flow sets VPU_FLOW and leaves scan_en free
# instead, so that the shift paths get their hold repair in the same run.
if {![info exists ::env(VPU_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Sign-off holds scan_en constant in both modes (0 in func, 1 in shift),
  # so no check there times a path from it. Left timed in the flow, its
  # setup paths cannot close at 1.25 ns, and its hold paths reach every
  # scan enable against the 5% derates of the tree (try 11 found 9,688
  # hold misses after the tree, the worst on a scan enable, and ended the
  # tree stage with 14,110 hold buffers).
  set_false_path -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# operation link
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 675 [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core -max 675 [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]
set_output_delay {*}$core -max 675 [get_ports cfg_phase]
set_output_delay {*}$core -min 0 [get_ports cfg_phase]

# load link
set_input_delay {*}$core -max 625 [get_ports {ld_valid ld_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data[*]}]
set_output_delay {*}$core -max 625 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# store link
set_input_delay {*}$core -max 560 [get_ports st_ready]
set_input_delay {*}$core -min 0 [get_ports st_ready]
set_output_delay {*}$core -max 560 [get_ports {st_valid st_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {st_valid st_data[*]}]

# scan
set_input_delay {*}$core -max 375 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set port [at_mean_arrival cfg_clk]
set_input_delay {*}$port -max 1000 $axi_in
set_input_delay {*}$port -min 0 $axi_in
set_output_delay {*}$port -max 1000 $axi_out
set_output_delay {*}$port -min 0 $axi_out

# resets
# rst_n and axi_aresetn change at any time and reach only the first flop of
# their two-flop synchronizers, so they carry a bound on the wire and no
# clocked budget.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n axi_aresetn}]
# A hold check against clk has no meaning for an asynchronous input, and the
# second synchronizer flop covers a change at the edge.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
