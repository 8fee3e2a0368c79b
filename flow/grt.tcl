# Global route and repair on its parasitics. The guides are kept in the
# database for the detailed router, which starts from it in its own stage.

source flow/common.tcl

load_design $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
keep_out_cells
set_routing_layers -signal $routing_layers -clock $routing_layers
# Less derating above M3. The pins along the north edge and their hold
# buffers crowd the band beside it, which overflowed at 0.25 on every layer.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15

# Global route. Overflow left after it is reported and passed to the
# detailed router, which usually clears a few dozen.
set congestion $out_dir/5_congestion.rpt
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose

# Repair with global route parasitics. Cells that move are routed again.
estimate_parasitics -global_routing
# Margins for what extraction adds after detailed routing: slice-10b left
# setup at -9.3 ps and hold at -11.4 ps on extracted parasitics from a
# repair to 0 and 10 ps here, and in slice-11 the scan-enable nets to the
# cloned clock gates' SE pins read up to 375 ps of slew extracted, where
# this estimate had them under 320.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 20
global_route -start_incremental
legalize
global_route -end_incremental -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $congestion
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set reports $out_dir/5_grt_timing.rpt
sta::redirect_file_begin $reports
puts "After global route"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end

write_db $out_dir/5_grt.odb
puts [exec cat $reports]
