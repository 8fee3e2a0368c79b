# Detailed route on the global route's guides

source flow/common.tcl

# Detailed routing is most of the run and scales with threads, so it gets
# more than the other stages: 12, pinned like theirs
if {![info exists ::env(THREADS)] || $::env(THREADS) eq ""} {
  set_thread_count 12
}

load_design $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
keep_out_cells
set_routing_layers -signal $routing_layers -clock $routing_layers

# A violation report every few passes, so that a run stopped early still
# leaves one to read. DRT_END_ITER limits the passes for a trial run only.
set drt_args [list -drc_report_iter_step 4]
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  lappend drt_args -droute_end_iter $::env(DRT_END_ITER)
}
detailed_route \
  -output_drc $out_dir/5_route_drc.rpt \
  -output_maze $out_dir/5_route_maze.log \
  -verbose 1 {*}$drt_args

# ASAP7's technology LEF has no antenna rules, so this must be clean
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

set reports $out_dir/5_route_timing.rpt
sta::redirect_file_begin $reports
puts "Detailed route DRC violations: $violations"
report_design_area
sta::redirect_file_end
puts [exec cat $reports]
