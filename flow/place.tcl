# Placement and its timing report

source flow/common.tcl

# Session
load_design $::env(INPUT)
read_constraints
set_wire_parasitics
keep_out_cells
set_routing_layers -signal $routing_layers -clock $routing_layers

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  global_connect
  write_db $out_dir/3_gpl.odb
  exit
}

# Port buffers and repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legal placement, new cells on the supplies
legalize
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def

# Timing: setup at the slow corner, worst hold over both
estimate_parasitics -placement
set reports $out_dir/3_place_timing.rpt
sta::redirect_file_begin $reports
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
puts [exec cat $reports]
