# Scan insertion on the placed slice: scan flops in place, then chains by location

source flow/common.tcl

load_design $::env(INPUT)
read_constraints
set_wire_parasitics
keep_out_cells
set_routing_layers -signal $routing_layers -clock $routing_layers

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable, after its port buffer if there is one
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set scan_enable [[$port_buffer findITerm [lindex $kit_buffer 2]] getNet]
  }
}
puts "Scan enable net: [$scan_enable getName]"

# Clock gates must already have their test enable on scan_en, through buffers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[$block findBTerm scan_en] in [$net getBTerms]} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[$driver findITerm [lindex $kit_buffer 1]] getNet]
  }
  if {$net eq "NULL" || $depth == 32} {
    error "clock gate [$inst getName] has SE off scan_en"
  }
}

# Swap to scan flops
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match ICG* $master_name] || [string match SDF* $master_name]} {
    continue
  }
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
    continue
  }
  if {![dict exists $scan_twins $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  lappend flops $inst
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  # The scan flop takes over the name and the connections
  set scan_flop [odb::dbInst_create $block $master $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
global_connect

# Legalise the wider cells
legalize
check_placement

# Regions of equal count: west and east halves, each cut into south and north
set positions {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend positions [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [[[$inst findITerm CLK] getNet] getName]]
  }
}
set positions [lsort -integer -index 1 $positions]
set half [expr {[llength $positions] / 2}]
set regions {}
foreach side [list [lrange $positions 0 [expr {$half - 1}]] [lrange $positions $half end]] {
  set side [lsort -integer -index 2 $side]
  set middle [expr {[llength $side] / 2}]
  lappend regions [lrange $side 0 [expr {$middle - 1}]] [lrange $side $middle end]
}
if {$scan_chains != [llength $regions]} {
  error "the stitching splits the flops into [llength $regions] regions, not $scan_chains"
}

# Chains are numbered by their region's distance from the scan pins
set pin_box [[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [$pin_box yMin]
set ranked {}
foreach region $regions {
  set sum_x 0
  set sum_y 0
  foreach entry $region {
    lassign $entry inst x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $region]
  lappend ranked [list [expr {abs($sum_x / $count - $pin_x) + abs($sum_y / $count - $pin_y)}] $region]
}
set regions {}
foreach entry [lsort -integer -index 0 $ranked] {
  lappend regions [lindex $entry 1]
}

# Port buffers for the scan inputs
set buffer_master [$db findMaster [lindex $kit_buffer 0]]
set core [$block getCoreArea]
proc scan_input_buffer {chain} {
  global block buffer_master core
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $buffer_master "scan_input$chain"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [lindex $::kit_buffer 1]] connect $net
  set output [odb::dbNet_create $block "scan_in_buffered$chain"]
  [$buffer findITerm [lindex $::kit_buffer 2]] connect $output
  return $output
}

# Stitch, nearest neighbour first from the scan input. A step to a flop on
# another clock net counts 5 um more, so that chains stay within a clock
# gate's registers where they can and need fewer hold buffers. SDFHx1 has
# only QN, so every stage inverts and scan_out is inverted for a chain of odd
# length.
set domain_step [expr {5 * [$block getDbUnitsPerMicron]}]
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# chain position instance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set remaining [lindex $regions $chain]
  set x $pin_x
  set y $pin_y
  set clock ""
  set order {}
  while {[llength $remaining]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $remaining {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {[lindex $entry 3] ne $clock} {
        incr distance $domain_step
      }
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] inst x y clock
    lappend order $inst
    set remaining [lreplace $remaining $best $best]
  }

  # A chain must not end on the first stage of a synchroniser
  if {[string match *.meta* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set previous [scan_input_buffer $chain]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # The output buffer took its input from a tie cell until now
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set buffer_input [$driver findITerm [lindex $kit_buffer 1]]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts [format "Chain %d: scan_in\[%d\] -> %d flops -> scan_out\[%d\]" $chain $chain [llength $order] $chain]
}
close $chain_file

# Scan enable tree. repair_design alone strings one buffer after another on
# a net of 10,000 loads (20 stages, 1.5 ns), so we build two levels by
# halving the loads along the longer side until each group is small enough,
# with a buffer at each group's centre.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $items $half end] $size]]
}

proc drive_groups {groups master_name prefix} {
  global block core
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set index 0
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master "$prefix$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${prefix}_net$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set leaves [drive_groups [split_groups $sinks 24] BUFx4_ASAP7_75t_R scan_enable_leaf]
set branches [drive_groups [split_groups $leaves 16] BUFx8_ASAP7_75t_R scan_enable_branch]
foreach branch $branches {
  [lindex $branch 0] connect $scan_enable
}
puts "Scan enable tree: [llength $branches] branch and [llength $leaves] leaf buffers for [llength $sinks] loads"

# Port buffers and the longer stitches, then legalise
global_connect
estimate_parasitics -placement
repair_design
legalize
optimize_mirroring
check_placement -verbose
global_connect

write_db $out_dir/3_scan.odb

# Timing after scan, as at placement
estimate_parasitics -placement
set reports $out_dir/3_scan_timing.rpt
sta::redirect_file_begin $reports
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
puts [exec cat $reports]
