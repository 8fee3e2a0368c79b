# Top global routing: global route over the slices on M7, repair on its
# parasitics, a second global route and a repair on that one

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
# Planted repeaters stay, as at the clock tree stage.
# An incremental route of the moved cells' nets took detours of up to
# 400 um through the bands and over the slices (the timer wheel's macro
# clock came 250 ps late, two egress paths missed by 374 ps).
# A 30% slew margin and a 10% capacitance margin. In top-4 the global
# route's estimate kept the output ports at the channel openings under
# 320 ps, and the extracted sign-off found 299 pins over it (worst
# 514 ps); a 20% margin followed. Comparing top-13's global route estimate
# with its routed, extracted database, the worst slew at the loads of the
# 1,963 nets over 150 ps grew by a median factor of 1.20, and sign-off
# still found the wheel gate's SE at 337.3 ps (234 ps estimated) and one
# output at 23.12 fF against the limit of 23.04 fF.
# Hold margin 15 ps; the event link's inputs get more through
# read_top_constraints. At 10 ps, top-10's egress half beats lost about
# 11 ps from here to the routed, extracted top and missed hold by 1.1 ps
# at sign-off. A margin of 25 ps for every path made each of the many
# more hold buffers reroute its nets in the global router, and the first
# repair had not ended after 30 minutes, in a trial of this flow.
set hold_margin 15

# The refetch chains' nets take no new buffers here; their repeaters may
# still be resized. Each of the long nets runs over a slice, where no row
# lies, so a buffer that repair put along one was legalised to the
# nearest row, in top-9's first global route up to 45 um off the path at
# the die's east edge: 61 of the 260 bits ran 190 um or so further than
# their chain's direct length, and rf1_data[15] missed by 157.6 ps with
# two such buffers on each of its long nets, where the buses had met
# their budget by about 20 ps after placement.
set refetch_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^rf\d_repeater\d+_\d+$} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend refetch_nets $net
    }
  }
}
puts "Refetch nets held against buffering: [llength $refetch_nets]"

estimate_parasitics -global_routing
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure when they are read, here without wires: they are
# read again on the global route's parasitics (see flow/eco.tcl).
read_top_constraints
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
# The repair's buffers can overfill the spine's north end, above the
# deadline macro: in a trial on slice-17's views, after 782 repair and 489
# hold buffers, 18 cells found no site within the legaliser's reach there
# (DPL-0036). They may then move further, as in the second legalisation.
if {[catch {detailed_placement} message]} {
  puts "Legalisation failed ($message); legalising with moves of up to 100 um across and 60 um up or down"
  detailed_placement -max_displacement {100 60}
}
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose

set reports $out_dir/5_grt_timing.rpt
proc report_route_timing {title} {
  puts $title
  report_balance $::env(SLICE_VIEWS)/rtb_slice_ss.lib
  report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -digits 1 -format end
  report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 1 -format end
  report_corner_slack
}
estimate_parasitics -global_routing
read_top_constraints
sta::redirect_file_begin $reports
report_route_timing "After the second global route"
sta::redirect_file_end

# Repair again on the second route's parasitics. The first repair ran on
# the first route's wires, and the second route left hold at -22 ps. Cells
# that the repair leaves as they were stay put, so only new and resized
# cells are legalised and only their nets are routed again.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
puts "Cells held in place for the incremental route: [llength $fixed] of [dict size $masters]"
# The repeater windows in the channels can be too full for the resized
# repeaters with everything else held: then every cell may move.
if {[catch {detailed_placement} message]} {
  puts "Legalisation with the unchanged cells held failed ($message); legalising with every cell free"
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  # The legaliser looks about 27 um around each cell by default, and the
  # windows repeat every 44 um: in a run of this flow nine refetch
  # repeaters found no room within that even with every cell free. They
  # may then go to the next window along.
  if {[catch {detailed_placement} message]} {
    puts "Legalisation with every cell free failed too ($message); legalising with moves of up to 100 um across and 60 um up or down"
    detailed_placement -max_displacement {100 60}
  }
}
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
# The incremental route can end with a few overflowed edges, which it
# reports as an error (GRT-0232) whatever -allow_congestion says: in a
# trial of this flow two nets were left crossing a slice's edge where no
# horizontal track runs. A full route with 30 rounds then runs instead.
if {[catch {global_route -end_incremental -congestion_iterations 30 -congestion_report_file $congestion \
      -allow_congestion -verbose} message]} {
  puts "The incremental route failed ($message); routing again in full"
  global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose
}
foreach net $refetch_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
check_spine
global_connect

estimate_parasitics -global_routing
sta::redirect_file_append $reports
report_route_timing "After the repair on the second route"
report_checks -path_delay max -corner slow -through [get_ports {rf0_valid rf1_valid}] \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -to [get_pins u_slice*/in_tvalid] \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
write_db $out_dir/5_grt.odb

set reports_file [open $reports a]
puts $reports_file "Global route database written: 5_grt.odb"
close $reports_file
