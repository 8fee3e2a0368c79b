# Top clock tree: the tree builder clocks the top's registers, and a short
# trunk of its own clocks the slices' pins early, so that the registers
# inside each slice (its pin plus the slice's own insertion) line up with
# the top's. Timing repair with propagated clocks follows.

set ::env(LEVEL) rtb_top
source flow/common.tcl
source flow/top_procs.tcl
set slice_views $::env(SLICE_VIEWS)
read_liberty -corner slow $slice_views/rtb_slice_ss.lib
read_liberty -corner fast $slice_views/rtb_slice_ff.lib
load_design $::env(INPUT)
read_top_constraints
set_wire_parasitics
keep_out_cells
set_routing_layers -signal $routing_layers -clock $routing_layers

# Clock wires are estimated with M5's RC, as in the slice
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The slices' clock pins are held off the tree and fed afterwards by a
# trunk of their own. Left to the tree builder, they sat at its leaf level,
# 380 ps from the clock pin against a budget of 220 ps.
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtb_slice"} {
    set iterm [$inst findITerm clk]
    lappend slice_clock_pins $iterm
    $iterm disconnect
  }
}

# The timer wheel's gate drives both macros, 260 um apart, and an ICGx1
# left 385 ps of slew there
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
      puts "Clock gate [$inst getName] drives [[$iterm getInst] getName], now ICGx4"
      break
    }
  }
}

# Clock gates with more than 20 registers are cloned, one copy for each
# group of nearby registers, each copy beside its group
set gate_group 20
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks [concat [list $iterm] [iterm_centre $iterm]]
    }
  }
  if {[llength $sinks] <= $gate_group} {
    continue
  }
  set copy 0
  foreach group [split_groups $sinks $gate_group] {
    lassign [group_centre $group] x y
    if {$copy == 0} {
      $gate setLocation $x $y
      incr copy
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$copy"]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone$copy"]
    [$clone findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr copy
    incr clones
  }
}
puts "Cloned clock gates: $clones"
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# Tree. The timer wheel's macros hang on their own clock gate, which the
# builder treats as a register.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable \
  -repair_clock_nets

# Slice trunk: a buffer at the spine's south end beside the clock pin, one
# at the centre of the four slice clock pins, and one beside each pin
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set trunk_master [$db findMaster BUFx12_ASAP7_75t_R]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set sum_y 0
foreach iterm $slice_clock_pins {
  incr sum_y [lindex [iterm_centre $iterm] 1]
}
set trunk_sites [list \
  [list [expr {min(max($pin_x, $spine_x0), $spine_x1 - [$trunk_master getWidth])}] $spine_y0] \
  [list [expr {($spine_x0 + $spine_x1) / 2}] [expr {$sum_y / [llength $slice_clock_pins]}]]]
set net $clock_net
set index 0
foreach site $trunk_sites {
  set buffer [odb::dbInst_create $block $trunk_master "slice_clock_buffer$index"]
  $buffer setLocation {*}$site
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "slice_clock$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  incr index
}

# Each slice pin gets a buffer of its own beside it. With the four pins
# on the centre buffer, the pins saw 260 ps of slew and 318 ps of arrival.
foreach iterm $slice_clock_pins {
  lassign [iterm_centre $iterm] x y
  set x [expr {min(max($x, $spine_x0), $spine_x1 - [$trunk_master getWidth])}]
  set buffer [odb::dbInst_create $block $trunk_master "slice_clock_buffer$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set leaf [odb::dbNet_create $block "slice_clock$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  incr index
}
puts "Slice clock pins on a trunk of $index buffers"
global_connect
detailed_placement

# Constraints again, with propagated clocks
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

# Balance: each slice's registers see its pin's arrival plus the insertion
# inside the slice, which the Liberty view gives as max_clock_tree_path
proc slice_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text -> value]} {
    error "$lib gives no max_clock_tree_path for the clock pin"
  }
  return $value
}

# Clock arrival at the top's registers on clk (mean, least, most) and at
# each slice's registers, at the slow corner
proc register_arrivals {} {
  set arrivals {}
  foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[get_name [get_property $pin clocks]] eq "clk"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

proc slice_arrivals {lib} {
  set inside [slice_insertion $lib]
  set arrivals {}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend arrivals $slice [get_property [get_pins $slice/clk] arrival_max_rise] $inside
  }
  return $arrivals
}

proc report_balance {lib} {
  lassign [register_arrivals] mean least most count
  puts [format "Slow corner: %d top registers on clk, clock arrival %.1f to %.1f ps, mean %.1f ps" \
    $count $least $most $mean]
  foreach {slice pin_arrival inside} [slice_arrivals $lib] {
    puts [format "  %s: pin %.1f ps + inside %.1f ps = %.1f ps, %+.1f ps from the top's mean" \
      $slice $pin_arrival $inside [expr {$pin_arrival + $inside}] [expr {$pin_arrival + $inside - $mean}]]
  }
}

# The slices' registers come later than the top's, since a slice's own
# insertion is longer than the top's tree below the trunk. The top's tree
# is delayed by that difference with a chain of buffers at its root,
# counting 27 ps a stage, which is what a BUFx12 gives in the builder's
# own delay chains.
set stage_delay 27.0
set slice_sum 0.0
set slices 0
foreach {slice pin_arrival inside} [slice_arrivals $slice_views/rtb_slice_ss.lib] {
  set slice_sum [expr {$slice_sum + $pin_arrival + $inside}]
  incr slices
}
set difference [expr {$slice_sum / $slices - [lindex [register_arrivals] 0]}]
set stages [expr {max(0, int(round($difference / $stage_delay)))}]
puts [format "Slices' registers %.1f ps after the top's, %d delay stages at the tree's root" $difference $stages]
if {$stages > 0} {
  set tree_loads {}
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "slice_clock_buffer0"} {
      lappend tree_loads $iterm
    }
  }
  set location [[$block findInst slice_clock_buffer0] getLocation]
  set net $clock_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master "tree_delay_buffer$stage"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "tree_delay$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

set reports $out_dir/4_cts_timing.rpt
proc report_tree {} {
  global slice_views
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
  report_balance $slice_views/rtb_slice_ss.lib
}

sta::redirect_file_begin $reports
puts "Before repair"
report_tree
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end

# Repair at both corners, with the slice's hold margin
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose
check_spine
global_connect

write_db $out_dir/4_cts.odb

estimate_parasitics -placement
sta::redirect_file_append $reports
puts "After repair"
report_tree
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 -format end
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
puts [exec cat $reports]
