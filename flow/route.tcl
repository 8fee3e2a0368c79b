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

# Supply stacks beside macro pins. An M5 stripe can fall a few tens of nm
# from a macro's pin edge, and the M3 and M4 pads of its M2 to M5 stacks
# then block the M4 tracks into the pins: slice-10 ended its detailed
# routing with 72 shorts to VDD along one register file's edge. Those
# stacks are taken out, and the rails keep the stacks on their other stripes.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 0.3]
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] \
      [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
}
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M3"} {
        continue
      }
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
          odb::dbSBox_destroy $shape
          incr removed
          break
        }
      }
    }
  }
}
puts "Supply stack shapes taken out beside macro pin edges: $removed"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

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
