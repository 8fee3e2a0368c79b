# Slice hold ECO on the routed database: delay buffers on the paths that
# the extracted fast corner finds under 5 ps, legalised with every other
# cell locked, and only the nets that the buffers cut, and those of the
# cells beside them, routed again (the top's hold stage does the same).
#
# The flow's port paths read about 2 ps more hold slack than sign-off's:
# slice-17's flow read +1.7 ps from scan_in[3] to a scan input and
# sign-off -0.4 ps, against the same required time, since the two put the
# port's external delay on slightly different clock arrivals. The swap ECO
# cannot slow that path (its cells are RVT already), so the stage adds a
# buffer where the slack is under the target.

source flow/common.tcl
if {![info exists ::env(THREADS)] || $::env(THREADS) eq ""} {
  set_thread_count 12
}

load_design $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
keep_out_cells
set block [ord::get_db_block]
set hold_target 5.0

# Extracted parasitics, in a session of their own (see flow/eco.tcl)
set spef $out_dir/5_hold_start.spef
file delete -force $spef
exec env INPUT=$::env(INPUT) SPEF=$spef openroad -exit -no_splash -threads 4 \
  -log $out_dir/5_hold_extract.log flow/extract.tcl > /dev/null 2>@1
if {![file exists $spef]} {
  error "extraction wrote no SPEF"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints

set reports $out_dir/5_hold_timing.rpt
sta::redirect_file_begin $reports
puts "Before the hold ECO, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1
sta::redirect_file_end

global_route -start_incremental

# Every placed cell is locked, so that legalisation moves only new ones
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] \
    [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

repair_timing -hold -hold_margin $hold_target -setup_margin 0 \
  -skip_gate_cloning -skip_pin_swap -skip_size_down

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "Hold ECO: [llength $added] buffers added"
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lassign [dict get $before [$inst getName]] status location master
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
      error "the hold ECO moved or changed [$inst getName]"
    }
    $inst setPlacementStatus $status
  }
}
if {[dict size $before] + [llength $added] != [llength [$block getInsts]]} {
  error "the hold ECO removed cells"
}
global_connect

# Wires out: the buffers' nets, and those of every cell within 1 um and a
# row of a buffer, whose pins may lose their access points to it
proc destroy_wire {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set margin [ord::microns_to_dbu 1.0]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $row_height}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $row_height}]]
}
set neighbours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend neighbours $inst
      break
    }
  }
}
set cut 0
foreach inst [concat $added $neighbours] {
  foreach iterm [$inst getITerms] {
    incr cut [destroy_wire [$iterm getNet]]
  }
}
puts "Hold ECO: wires of $cut nets taken out, on [llength $added] buffers and [llength $neighbours] cells beside them"
global_route -end_incremental

set_routing_layers -signal $routing_layers -clock $routing_layers
set out_dir [file normalize $out_dir]
set reports [file normalize $reports]
set here [pwd]
cd $out_dir
detailed_route \
  -output_drc $out_dir/5_hold_drc.rpt \
  -output_maze $out_dir/5_hold_maze.log \
  -verbose 1 -drc_report_iter_step 4
cd $here
check_antennas -report_file $out_dir/5_hold_antennas.rpt

set violations 0
if {[file exists $out_dir/5_hold_drc.rpt]} {
  set drc [open $out_dir/5_hold_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
write_db $out_dir/5_hold.odb

sta::redirect_file_append $reports
puts "Hold ECO: [llength $added] buffers, wires of $cut nets routed again"
puts "Detailed route DRC violations after the hold ECO: $violations"
sta::redirect_file_end
puts [exec cat $reports]
if {$violations} {
  error "the hold ECO's route left $violations violations"
}
