# rtb_top, functional mode (ps, fF)

# Clocks. The register ring runs asynchronously to the core.
set core_period 1111
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The kit's cells limit slew to 320 ps, but the ports and the slices' pins
# have no limit of their own, so repair left nets such as a slice's
# scan_out to the south edge (50 fF) driven by a single pin with 375 ps
# of slew. The same limit holds for the whole design.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The timer wheel's macros have only a typical view
set macro_cells [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Ingress
set ingress_inputs [get_ports {in?_tvalid in?_tdata* in?_tkeep* in?_tlast in?_tuser*}]
set ingress_outputs [get_ports {in?_tready}]
set_input_delay {*}$outside -max 445 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 445 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# Event link and credit lanes
set event_inputs [get_ports {ev_valid ev_data*}]
set event_outputs [get_ports {ev_ready ev_credit_valid* ev_credit_data*}]
set_input_delay {*}$outside -max 500 $event_inputs
set_input_delay {*}$outside -min 0 $event_inputs
set_output_delay {*}$outside -max 500 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# Egress
set egress_inputs [get_ports {eg_tready}]
set egress_outputs [get_ports {eg_tvalid eg_tdata* eg_tkeep* eg_tlast eg_tuser*}]
set_input_delay {*}$outside -max 445 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 445 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Refetch
set refetch_inputs [get_ports {rf?_ready}]
set refetch_outputs [get_ports {rf?_valid rf?_data*}]
set_input_delay {*}$outside -max 445 $refetch_inputs
set_input_delay {*}$outside -min 0 $refetch_inputs
set_output_delay {*}$outside -max 445 $refetch_outputs
set_output_delay {*}$outside -min 0 $refetch_outputs

# Scan, 40% of the period. Chain 17 runs through the register ring's
# flops, so its pins are timed on ring_clk.
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_inputs [get_ports $core_scan_in]
set scan_outputs [get_ports $core_scan_out]
set_input_delay {*}$outside -max 444 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 444 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[17]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[17]}]

# Register ring, on ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous inputs and clock crossings. Each path is bounded by one core
# period and has no hold check, since the receiving side samples it through
# a two-flop synchroniser or only after a synchronised handshake.

# The resets start their paths at the clock edge, and the bounds below
# replace the clocked checks
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n is asynchronous and reaches only the core reset synchroniser
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and reaches only the ring reset synchroniser
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous, so it has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# Ring request into the core's request synchroniser
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_ring_node.u_req_sync.meta*/D}]
# The request synchroniser samples asynchronously, so there is no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_ring_node.u_req_sync.meta*/D}]

# Core acknowledge into the ring's acknowledge synchroniser
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_node.u_ack_sync.meta*/D}]
# The acknowledge synchroniser samples asynchronously, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_node.u_ack_sync.meta*/D}]

# Core ready into the ring's ready synchroniser
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_node.u_ready_sync.meta*/D}]
# The ready synchroniser samples asynchronously, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_node.u_ready_sync.meta*/D}]

# Held request fields, captured by the core after the synchronised request
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {creq_write*/D creq_addr*/D creq_wdata*/D}]
# The request fields stay still while the request is high, so there is no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {creq_write*/D creq_addr*/D creq_wdata*/D}]

# Held response fields, captured by the ring after the synchronised acknowledge
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_node.resp_error*/D u_ring_node.resp_rdata*/D}]
# The response fields stay still while the acknowledge is high, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_node.resp_error*/D u_ring_node.resp_rdata*/D}]
