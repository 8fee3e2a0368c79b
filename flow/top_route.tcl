# Top routing: global route over the slices on M7, repair on its
# parasitics, detailed route on M2 to M7, antenna check

set ::env(LEVEL) rtb_top
source flow/common.tcl
source flow/top_procs.tcl
read_liberty -corner slow $::env(SLICE_VIEWS)/rtb_slice_ss.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/rtb_slice_ff.lib
load_design $::env(INPUT)
set ::clock_tree_built 1
read_top_constraints
set_wire_parasitics
keep_out_cells

# Global route, 30 rounds of rip-up and reroute. An overflowed 2D edge
# left after the last round comes out of layer assignment as thousands of
# M6 overflow, which the detailed router must then clear.
top_global_route_layers
set congestion $out_dir/5_congestion.rpt
file delete -force $congestion
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose

# Repair with global route parasitics, then a full global route again.
# An incremental route of the moved cells' nets took detours of up to
# 400 um through the bands and over the slices (the timer wheel's macro
# clock came 250 ps late, two egress paths missed by 374 ps).
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose
check_placement -verbose
check_spine
global_connect

estimate_parasitics -global_routing
set reports $out_dir/5_route_timing.rpt
sta::redirect_file_begin $reports
puts "After global route"
report_balance $::env(SLICE_VIEWS)/rtb_slice_ss.lib
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay max -corner slow -through [get_ports {rf0_valid rf1_valid}] \
  -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
write_db $out_dir/5_grt.odb

# Detailed route, with nothing above M7 (the router takes its layers from
# set_routing_layers). A trial run may cap the router's passes with
# DROUTE_END_ITER.
set_routing_layers -signal $routing_layers -clock M4-M7
set pass_limit {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set pass_limit [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route \
  -output_drc $out_dir/5_route_drc.rpt \
  -output_maze $out_dir/5_route_maze.log \
  -verbose 1 \
  {*}$pass_limit

# The kit's technology LEF has no antenna rules, so this check passes
# whatever the wiring. It is run so that the report exists.
check_antennas -report_file $out_dir/5_antennas.rpt

set violations 0
if {[file exists $out_dir/5_route_drc.rpt]} {
  set drc [open $out_dir/5_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
puts "Detailed route DRC violations: $violations"

write_db $out_dir/5_route.odb

sta::redirect_file_append $reports
puts "Detailed route DRC violations: $violations"
report_design_area
sta::redirect_file_end
puts [exec cat $reports]
