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

# Repair with global route parasitics. Cells that move are routed again.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
check_spine
global_connect

estimate_parasitics -global_routing
set reports $out_dir/5_route_timing.rpt
sta::redirect_file_begin $reports
puts "After global route"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end

# Detailed route, with nothing above M7
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $out_dir/5_route_drc.rpt \
  -output_maze $out_dir/5_route_maze.log \
  -verbose 1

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
