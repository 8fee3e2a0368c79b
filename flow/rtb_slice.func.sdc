# rtb_slice, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets follow from the top's.
# Die-side pins (in_*, rf_*) get the top's 445 ps plus up to 205 ps for the
# top's buffered route from its pin to the slice pin, 650 ps in all. The
# east slices' ingress runs up to 280 um along the band from the west pins,
# and the north slices' refetch crosses the slice, so 55 ps was too little.
# Spine pins are flop to flop through the top. Of 1111 - 35 = 1076 ps, the
# slice's own part (clock-to-output and output buffer, or input buffer and
# setup) takes about 150 ps on each side, and the top's side gets 450 ps,
# about 40% of the period, for the hub register and the wire to the pin.
# Scan pins get 40% of the period, 444 ps.
# The refetch outputs leave more to the top: its route from a north slice
# to the south pins took 357 ps through three repeaters (top-3, after the
# tree), since none can stand over the slices. The slice keeps 276 ps from
# its clock edge to the pin, enough for a flop near the north edge.

# Ingress and refetch, die side
set die_inputs [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tuser* rf_ready}]
set die_outputs [get_ports {in_tready}]
set refetch_outputs [get_ports {rf_valid rf_data*}]
set_input_delay {*}$outside -max 650 $die_inputs
set_input_delay {*}$outside -min 0 $die_inputs
set_output_delay {*}$outside -max 650 $die_outputs
set_output_delay {*}$outside -min 0 $die_outputs
set_output_delay {*}$outside -max 800 $refetch_outputs
set_output_delay {*}$outside -min 0 $refetch_outputs

# Events, credits, replay, timers, registers, reset and slice number, spine side
set spine_inputs [get_ports {ev_valid ev_data* rpl_ready rpl_sent reg_valid reg_write reg_addr* reg_wdata* rst_n slice_id*}]
set spine_outputs [get_ports {crd_valid crd_data* rpl_valid rpl_data* rpl_keep* rpl_last rpl_user* tmr_valid tmr_pair* reg_rdata*}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 444 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 444 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
