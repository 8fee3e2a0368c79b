# Top scan: the top's own flops become scan flops in place, and two chains
# are stitched by location, one for each clock domain (chain 16 on clk,
# chain 17 on ring_clk). The slices' chains are wired in the RTL.

set ::env(LEVEL) rtb_top
source flow/common.tcl
source flow/top_procs.tcl
read_liberty -corner slow $::env(SLICE_VIEWS)/rtb_slice_ss.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/rtb_slice_ff.lib
load_design $::env(INPUT)
read_top_constraints
set_wire_parasitics
keep_out_cells
set_routing_layers -signal $routing_layers -clock $routing_layers

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable, after its port buffer
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $loads 0] getInst] findITerm [lindex $kit_buffer 2]] getNet]
}
puts "Scan enable net: [$scan_enable getName]"

# Scan flops. Placement swapped the top's flops for their scan twins
# ahead of global placement, with SE and SI open; any flop left is swapped
# here, and every scan flop's SE goes on the scan enable.
puts "Swapped [swap_scan_flops $scan_enable] flops for scan flops"
global_connect
detailed_placement
check_placement

# Clock domain of each scan flop: its clock net, or the clock net ahead of
# the clock gates that drive it (a fine gate behind a unit's coarse gate)
set clock_ports {clk 16 ring_clk 17}
set domains {}
foreach {port chain} $clock_ports {
  dict set domains [[$block findBTerm $port] getNet] $chain
}
set members {16 {} 17 {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set gate [net_driver $net]
  while {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    set net [[$gate findITerm CLK] getNet]
    set gate [net_driver $net]
  }
  if {![dict exists $domains $net]} {
    error "[$inst getName] is clocked by [$net getName], which is neither clk nor ring_clk"
  }
  lassign [iterm_centre [$inst findITerm CLK]] x y
  dict lappend members [dict get $domains $net] [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
}

# Port buffer for a chain's scan input
set buffer_master [$db findMaster [lindex $kit_buffer 0]]
set core [$block getCoreArea]
proc scan_input_buffer {chain} {
  global block buffer_master core kit_buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $buffer_master "scan_input$chain"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [lindex $kit_buffer 1]] connect $net
  set output [odb::dbNet_create $block "scan_in_buffered$chain"]
  [$buffer findITerm [lindex $kit_buffer 2]] connect $output
  return $output
}

# Stitch, nearest neighbour first from the scan input. A step to a flop
# under another clock gate counts 5 um more, so that chains stay within a
# gate's registers where they can. SDFHx1 has only QN, so every stage
# inverts.
set domain_step [expr {5 * [$block getDbUnitsPerMicron]}]
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# chain position instance"
dict for {chain remaining} $members {
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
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

  # A chain must not end on the first stage of a synchroniser, so the
  # last flop that is none goes to the end. Swapping the last two served
  # until top-9, whose chain 17 ended on two first stages in a row
  # (u_ack_sync.meta, u_ready_sync.meta) and failed sign-off's crossings.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match *.meta* [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain holds only synchroniser first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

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

  # The RTL ties the top's scan outputs low through their port buffers
  set driver [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set buffer_input [$driver findITerm [lindex $kit_buffer 1]]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts [format "Chain %d: scan_in\[%d\] -> %d flops -> scan_out\[%d\]" $chain $chain [llength $order] $chain]
}
close $chain_file

# Scan enable tree for the new scan flops and the clock gates on the port
# buffer's net, in two levels of buffers at the centres of their groups.
# The slices' scan_en pins keep the buffers that placement gave them.
proc drive_groups {groups master_name prefix} {
  global block core
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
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
    lappend sinks [concat [list $iterm] [iterm_centre $iterm]]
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
detailed_placement
optimize_mirroring
check_placement -verbose
check_spine
global_connect

write_db $out_dir/3_scan.odb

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
