# Top placement: timing-driven global placement of the spine's logic,
# design repair, detailed placement, then timing at the slow corner,
# utilization of the spine and congestion at the hub
# Environment: INPUT (grid database), SLICE_VIEWS (folder of the slice's
# Liberty views), OUT_DIR

set ::env(LEVEL) rtb_top
source flow/common.tcl
source flow/top_procs.tcl
read_liberty -corner slow $::env(SLICE_VIEWS)/rtb_slice_ss.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/rtb_slice_ff.lib
load_design $::env(INPUT)

# Scan flops before global placement, so that the placer spreads the
# flops at their final size (SDFHx1 is 1.35 um wide, DFFHQNx1 1.08 um).
# Swapped only at the scan stage, they took the hub from 66% to 74% of its
# area between y 176 and 192 um (top-5), where the router later kept most
# of its violations. SE and SI stay open until the scan stage. The
# constraints, which name some flops' pins, are read after the swap.
puts "Swapped [swap_scan_flops {}] flops for scan flops ahead of global placement"
read_top_constraints
set_wire_parasitics
keep_out_cells
set_routing_layers -signal $routing_layers -clock $routing_layers

set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Spine and hub. The spine lies between the slices, and the hub is the
# part of it level with the slices' spine pins.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtb_slice"} {
    lappend slices $inst
  }
}
set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices] 0]
set east [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices] end]
set spine_x0 [[$west getBBox] xMax]
set spine_x1 [[$east getBBox] xMin]
set spine_y0 [[$block getDieArea] yMax]
set spine_y1 0
set hub_y0 [[$block getDieArea] yMax]
set hub_y1 0
foreach inst $slices {
  set spine_y0 [expr {min($spine_y0, [[$inst getBBox] yMin])}]
  set spine_y1 [expr {max($spine_y1, [[$inst getBBox] yMax])}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [regexp {^(ev|crd|rpl|tmr|reg)_} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set hub_y0 [expr {min($hub_y0, [$box yMin])}]
      set hub_y1 [expr {max($hub_y1, [$box yMax])}]
    }
  }
}
set spine_area [expr {[um [expr {$spine_x1 - $spine_x0}]] * [um [expr {$spine_y1 - $spine_y0}]]}]
set south [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $slices] 0]
set north [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $slices] end]
set channel_y0 [[$south getBBox] yMax]
set channel_y1 [[$north getBBox] yMin]

# Partial blockage over the hub during global placement. In top-10 the
# spine within 20 um of the channel was 64 to 73% cells after placement and
# 74 to 89% after the global route's repair, where about 800 nets cross
# each channel edge; the router left 2,936 of its 4,081 violations there,
# mostly on M2 and M3, while the rest of the spine (65 to 78%) routed. At a
# maximum density of 65% the placer takes the hub to about 50% and the
# rest of the spine up by 3 points. The legaliser treats any blockage as
# hard, so it goes before legalisation.
set hub_blockage [odb::dbBlockage_create $block $spine_x0 [expr {$channel_y0 - [ord::microns_to_dbu 20.0]}] \
  $spine_x1 [expr {$channel_y1 + [ord::microns_to_dbu 20.0]}]]
$hub_blockage setMaxDensity 65

# Global placement. The hard blockages keep the logic in the spine, and the
# soft windows in the bands and channels are left to repair buffers. The
# placer diverges with its default bin grid, whose bins (0.6 um) are small
# against the spine, so a coarser grid is set.
# TOP_PLACE_ROUTABILITY=1 adds the placer's routability mode, which
# inflates cells where its wire density estimate runs high (the hub), for
# a trial run only.
set placement_modes {-timing_driven}
if {[info exists ::env(TOP_PLACE_ROUTABILITY)] && $::env(TOP_PLACE_ROUTABILITY) eq "1"} {
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density 0.60 -bin_grid_count 128 -overflow 0.05 \
  -keep_resize_below_overflow 0
odb::dbBlockage_destroy $hub_blockage

# Port buffers on the chosen inputs only: every other port's net is held
# by dont_touch meanwhile
proc buffer_input_ports {names} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getName] ni $names} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  buffer_ports -inputs
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Inputs that reach the top's own logic get their port buffers here, so
# that the step below moves each buffer into the spine beside its loads,
# away from the event link's pins at the west edge. Left without one, such
# ports met logic with no buffer at sign-off (ev_valid in top-16). Inputs
# that go straight to a slice get theirs after the move, beside the pin.
proc slice_input {name} {
  return [expr {[string match in?_t* $name] || [string match rf?_ready $name]
    || [regexp {^scan_in\[([0-9]|1[0-5])\]$} $name]}]
}
set logic_inputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in {clk ring_clk} || [slice_input $name]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] && [llength [lsearch -all -inline -regexp -not $loads {^(BUF|INV)}]]} {
    lappend logic_inputs $name
  }
}
buffer_input_ports $logic_inputs
puts "Port buffers on inputs into the top's logic: [llength $logic_inputs]"

# The placer leaves a few hundred cells over the slices, bands and
# channels, drawn towards the ports: about 410 of them the inverters
# between an output register's QN and its port, beside the port. Each
# moves into the spine, to the centre of the cells it connects to over
# signal nets of up to 20 pins (its register), or to the nearest point of the spine if it connects only to
# ports, so that legalisation keeps the logic in the spine rather than in
# the repeater windows. Moved to the nearest point of the spine, the
# credit lanes' inverters stood at the spine's north end, 160 um from
# their registers in the hub.
set moved 0
set moved_distance 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $spine_x0 && $x <= $spine_x1 - [$master getWidth] && $y >= $spine_y0 && $y <= $spine_y1 - [$master getHeight]} {
    continue
  }
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [concat [list $other] [iterm_centre $other]]
      }
    }
  }
  set target_x $x
  set target_y $y
  if {[llength $neighbours]} {
    lassign [group_centre $neighbours] target_x target_y
  }
  set new_x [expr {min(max($target_x, $spine_x0), $spine_x1 - [$master getWidth])}]
  set new_y [expr {min(max($target_y, $spine_y0), $spine_y1 - [$master getHeight])}]
  $inst setLocation $new_x $new_y
  incr moved
  set moved_distance [expr {$moved_distance + [um [expr {abs($new_x - $x) + abs($new_y - $y)}]]}]
}
puts [format "Moved %d cells into the spine, %.1f um on average" $moved \
  [expr {$moved ? $moved_distance / $moved : 0.0}]]

# Tie cells, one per load, so that no tie net spans the spine. Synthesis
# leaves a single cell of each kind.
foreach tie [list $kit_tie_low $kit_tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# Port buffers and repair, then legal placement and the new cells on the
# supplies. The inputs that wire straight to a slice (ingress, refetch
# ready and scan in, up to 290 um along a band or 200 um over a slice)
# get their port buffers here, beside their pins, and their repeaters go
# in the band windows. Buffers beside every port's pin put 2,000 more
# cells in the windows and the channel, and global routing had not ended
# after six minutes (top-1). The slices' scan inputs (chains 0 to 15; the
# top's two get their buffers from the scan stage) joined after top-13,
# where sign-off read up to 401.9 ps of slew at u_slice0's scan_in pins,
# driven from the south edge by the port's own driver over 168 um of M7
# (the global route's estimate: 175 ps).
estimate_parasitics -placement
set slice_inputs {}
foreach bterm [$block getBTerms] {
  if {[slice_input [$bterm getName]]} {
    lappend slice_inputs [$bterm getName]
  }
}
buffer_input_ports $slice_inputs

# Refetch buses of the north slices. They leave the slice's die-side edge
# in the north band and run about 370 um south over both slices to their
# pins on the south edge. Left to repair, the slice's own output drove the
# whole route (66 fF, 1.1 ns of slew) and rf0_valid missed by 145 ps. Each
# bit gets a repeater in the band window beside the slice pin, one in the
# channel window below it and one in the south band window above its port.
# Each of the first two drives some 160 um of M7 over a slice, so the delay
# is mostly the wire's: with BUFx4 at all three sites the buses missed
# their port budget by 93 ps after placement (rf0_data[45]: 482 ps from
# the slice pin to the port, 250 to 280 ps of slew at each repeater's
# input), and in top-8 by 85 ps after the global route's repair, whose
# own buffers found the channel window full and were legalised up to
# 100 um off the path. Trying other masters on top-9's placed database
# (placement parasitics, ideal clocks), the worst refetch slack was
# -31.5 ps with BUFx4f at every site, +11.6 ps with BUFx6f at every site,
# +22.4 ps with BUFx12f in the north band and BUFx6f in the channel and
# the south band, and +32.8 ps with BUFx12f at every site. The middle
# choice keeps the crowded channel window to a BUFx6f a bit (0.54 um
# against BUFx4's 0.378 um).
#
# The south band's repeater goes to the top of its window, just below the
# south slice, rather than beside the port at the die's edge. Beside the
# port it stood 0.5 to 6 um above the edge, so the channel's BUFx6f drove
# some 180 um, and the worst refetch slews at sign-off from top-13 to
# top-16 were at these repeaters' inputs (rf1_repeater139_2/A 411.6 ps in
# top-16).
set repeaters [lmap name {BUFx12f BUFx6f BUFx6f} {[ord::get_db] findMaster ${name}_ASAP7_75t_R}]
set channel_middle [expr {($channel_y0 + $channel_y1) / 2}]
set planted 0
foreach slice $slices {
  if {[[$slice getBBox] yMin] < $channel_y1} {
    continue
  }
  regexp {u_slice(\d+)} [$slice getName] -> number
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match rf_* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port [$block findBTerm [string map [list rf_ rf${number}_] $pin]]
    lassign [iterm_centre $iterm] x y
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    lassign [lmap master $repeaters {$master getWidth}] width0 width1 width2
    set sites [list [repeater_site $x $y $width0] \
      [repeater_site $x $channel_middle $width1] \
      [repeater_site $port_x $spine_y0 $width2]]
    chain_repeaters $iterm $repeaters $sites rf${number}_repeater$planted
    incr planted
  }
}
puts "Refetch repeaters: $planted nets, three buffers each"

# Ingress lanes of the east slices. Their pins lie 150 to 290 um along the
# band from the west edge, and repair left the port buffer driving the
# whole wire (41 fF, 336 ps of slew at the buffer), so in1_tvalid missed
# by 55 ps after global routing. Each bit gets a repeater in the band
# window across the spine, halfway along. A second repeater in the window
# nearest each pin more than 60 um past it, tried for flat timing (top-5's
# in3_tvalid, 9.5 ps short at a clock gate inside u_slice3), filled the
# band windows that the refetch chains need, and global-route repair then
# put their new buffers 45 um off their path (rf1_data[15] -224 ps).
# The lane's one output, in_tready, is left to the output chains below.
# With this repeater alone, in the east window nearest the spine, it
# drove the 200 um to its port (in1_tready, 367 ps of slew after
# placement in a trial).
set ingress_repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set spine_middle [expr {($spine_x0 + $spine_x1 - [$ingress_repeater getWidth]) / 2}]
set planted 0
foreach slice $slices {
  if {[[$slice getBBox] xMin] < $spine_x1} {
    continue
  }
  regexp {u_slice(\d+)} [$slice getName] -> number
  foreach iterm [$slice getITerms] {
    if {![string match in_* [[$iterm getMTerm] getName]] || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set y [lindex [iterm_centre $iterm] 1]
    chain_repeaters $iterm $ingress_repeater \
      [list [repeater_site $spine_middle $y [$ingress_repeater getWidth]]] in${number}_repeater$planted
    incr planted
  }
}
puts "Ingress repeaters: $planted nets, one buffer each"

# Output ports far from their drivers. In top-5 the ports at the band and
# channel openings were driven from hub registers across up to 300 um
# with no buffer, and sign-off found 290 pins over the 320 ps slew limit
# (worst 514.9 ps, scan_out[3], driven by a north slice's pin). Each such
# port gets a chain of BUFx4f at most 150 um apart along the path, the
# first 150 um at most from the driver and the last beside the port, so
# that an egress lane (about 145 um) has one, in the window at the east
# edge. At 100 um apart, the egress lanes' first repeaters filled the
# channel window that the refetch chains use, in a trial of this flow. In
# trials of this flow a BUFx12f beside each driver, which is in the hub
# for the credit and egress lanes, took the hub's cells from about 60% of
# its area after global placement to 85% between y 176 and 182 um, and
# the egress lanes' BUFx12f overfilled the channel window on their path.
# A slice's scan output comes out about 730 ps after its clock pin, which
# leaves some 215 ps for the 330 um from a north slice's pin to its port.
# A chain from a slice pin is therefore of BUFx16f: with four BUFx4f
# 100 um apart, scan_out[5] missed its port budget by 87 ps after the
# clock tree, in a trial of this flow. The first stands beside the pin and
# the rest at most 150 um apart, as in the hub's chains, with a BUFx4f
# beside the port. With 200 um steps and none at the pin, the two long
# steps of a north slice's chain ran 155 um each (sign-off slew: 423.6 ps
# at out_repeater383_0/A in top-16), where the egress lanes' steps of up
# to 150 um stayed under the limit.
set long_repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set slice_repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set end_repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set chained 0
set chain_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver ne "NULL" && [string match *_repeater* [$driver getName]]} {
    continue
  }
  if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
    set placed [chain_output_port $bterm $slice_repeater $end_repeater 150.0 100.0 out_repeater$chained]
  } else {
    set placed [chain_output_port $bterm $long_repeater $end_repeater 150.0 100.0 out_repeater$chained]
  }
  if {$placed} {
    incr chained
    incr chain_buffers $placed
  }
}
puts "Output port repeaters: $chained ports, $chain_buffers buffers"
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def

# Cell areas: logic and repair cells, taps and end caps, macros; and the
# cells that stand outside the spine
set cell_area 0.0
set tap_area 0.0
set ram_area 0.0
set cells 0
set outside 0
set outside_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "rtb_slice"} {
    continue
  } elseif {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    lassign [$inst getLocation] x y
    if {$x < $spine_x0 || $x >= $spine_x1 || $y < $spine_y0 || $y >= $spine_y1} {
      incr outside
      set outside_area [expr {$outside_area + $area}]
    }
  }
}

# Timing at the slow corner, hold at the fast one
estimate_parasitics -placement
set reports $out_dir/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 \
  -digits 1 >> $reports
report_tns -digits 1 >> $reports
report_wns -digits 1 >> $reports
report_worst_slack -max -digits 1 >> $reports
report_worst_slack -min -digits 1 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports

# Worst endpoints at the slow corner, across all path groups
set paths {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1] {
  lappend paths [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set summary $out_dir/3_place_summary.rpt
set file [open $summary w]
puts $file "Worst setup endpoints (slow corner):"
foreach path [lrange [lsort -real -index 0 $paths] 0 11] {
  lassign $path slack from to
  puts $file [format "  %8.1f ps  %s -> %s" $slack $from $to]
}
puts $file [format "Setup: WNS %.1f ps, TNS %.1f ps (slow corner)" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $file [format "Hold: worst slack %.1f ps (fast corner, ideal clocks)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $file [format "Spine %.3f x %.3f um = %.1f um2" [um [expr {$spine_x1 - $spine_x0}]] [um [expr {$spine_y1 - $spine_y0}]] $spine_area]
puts $file [format "Cells %d, %.1f um2; macros %.1f um2; taps and end caps %.1f um2" $cells $cell_area $ram_area $tap_area]
puts $file [format "Utilization of the spine (cells and macros over the spine): %.1f%%" [expr {100 * ($cell_area + $ram_area) / $spine_area}]]
puts $file [format "Cells outside the spine (repeater windows): %d, %.1f um2" $outside $outside_area]
puts $file [format "Cells moved into the spine after global placement: %d" $moved]
close $file

# Congestion: global routing of the placed top, with the overflow counted
# by region. Thirty rounds of rip-up and reroute, as in the slice: after
# five, one 2D edge at a slice corner was still over, and the layer
# assignment that followed reported 17,503 of overflow on M6 in the bands.
# The same placement routed clean after 30.
top_global_route_layers
set congestion $out_dir/3_place_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file $congestion

# The router writes the report only when overflow is left
set overflow [dict create spine 0 hub 0 slices 0 bands 0 channels 0]
set text ""
if {[file exists $congestion]} {
  set file [open $congestion]
  set text [read $file]
  close $file
}
foreach {match amount x0 y0 x1 y1} [regexp -all -inline \
    {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
  set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
  if {$y < $spine_y0 || $y > $spine_y1} {
    dict incr overflow bands $amount
  } elseif {$x >= $spine_x0 && $x <= $spine_x1} {
    dict incr overflow spine $amount
    if {$y >= $hub_y0 && $y <= $hub_y1} {
      dict incr overflow hub $amount
    }
  } elseif {$y > $channel_y0 && $y < $channel_y1} {
    dict incr overflow channels $amount
  } else {
    dict incr overflow slices $amount
  }
}
set file [open $summary a]
puts $file [format "Hub: x %.3f to %.3f um, y %.3f to %.3f um" \
  [um $spine_x0] [um $spine_x1] [um $hub_y0] [um $hub_y1]]
puts $file "Global routing overflow by region (2D gcell edges; the log has it by layer):"
dict for {region amount} $overflow {
  puts $file [format "  %-9s %6d" $region $amount]
}
close $file

# Pictures of the placed top and of the hub, cells only. Display controls
# take effect only through save_image when no window is open.
set view {}
foreach {control visible} {"Nets/Power" false "Nets/Ground" false "Shape Types/Routing/*" false \
    "Misc/Instances/*" false "Misc/Detailed view" true "Blockages/*" false "Instances/Physical/*" false} {
  lappend view -display_option [list $control $visible]
}
save_image -width 900 {*}$view $out_dir/3_place.png
save_image -width 300 {*}$view \
  -area [list [expr {[um $spine_x0] - 10}] [expr {[um $hub_y0] - 10}] [expr {[um $spine_x1] + 10}] [expr {[um $hub_y1] + 10}]] \
  $out_dir/3_place_hub.png

puts [exec cat $summary]
