# rtb_top, scan shift mode (ps, fF)

# Clocks, both at 100 MHz in shift and still unrelated
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is a plain input here, under its port budget below, so the
# enable network to every scan flop and clock gate gets setup and hold
# checks. Capture paths are timed as well, at the shift period.

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The timer wheel's macros have only a typical view
set macro_cells [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Every port gets 40% of the shift period, ring ports on ring_clk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chain 17 runs through the register ring's flops, on ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[17]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[17]}]
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports -filter "direction == input" {in?_* ev_* eg_* rf?_*}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports -filter "direction == output" {in?_* ev_* eg_* rf?_*}] [get_ports $core_scan_out]]

set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous inputs and clock crossings, as in functional mode, bounded
# by one shift period.

# The resets start their paths at the clock edge, and the bounds below
# replace the clocked checks
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# rst_n is asynchronous and reaches only the core reset synchroniser
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and reaches only the ring reset synchroniser
set_max_delay $shift_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous, so it has no hold relation to ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# Ring request into the core's request synchroniser
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_ring_node.u_req_sync.meta*/D}]
# The request synchroniser samples asynchronously, so there is no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_ring_node.u_req_sync.meta*/D}]

# Core acknowledge into the ring's acknowledge synchroniser
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_node.u_ack_sync.meta*/D}]
# The acknowledge synchroniser samples asynchronously, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_node.u_ack_sync.meta*/D}]

# Core ready into the ring's ready synchroniser
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_node.u_ready_sync.meta*/D}]
# The ready synchroniser samples asynchronously, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_node.u_ready_sync.meta*/D}]

# Held request fields, captured by the core after the synchronised request
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {creq_write*/D creq_addr*/D creq_wdata*/D}]
# The request fields stay still while the request is high, so there is no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {creq_write*/D creq_addr*/D creq_wdata*/D}]

# Held response fields, captured by the ring after the synchronised acknowledge
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring_node.resp_error*/D u_ring_node.resp_rdata*/D}]
# The response fields stay still while the acknowledge is high, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring_node.resp_error*/D u_ring_node.resp_rdata*/D}]
