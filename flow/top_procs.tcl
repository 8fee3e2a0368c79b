# Procedures shared by the top's back-end stages

# Spine bounds in database units: between the west and east slices, from
# the south slices' lower edge to the north slices' upper edge
proc spine_box {} {
  set block [ord::get_db_block]
  set x0 {}
  set x1 {}
  set y0 {}
  set y1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtb_slice"} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set die_middle [expr {[[$block getDieArea] xMax] / 2}]
    if {$middle < $die_middle} {
      set x0 [expr {$x0 eq "" ? [$box xMax] : max($x0, [$box xMax])}]
    } else {
      set x1 [expr {$x1 eq "" ? [$box xMin] : min($x1, [$box xMin])}]
    }
    set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
    set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Standard cells outside the spine that are not repeaters. Bands and
# channels may hold buffers and inverters only.
proc logic_outside_spine {} {
  lassign [spine_box] x0 y0 x1 y1
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(BUF|INV|HB|TIE)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc check_spine {} {
  set outside [logic_outside_spine]
  if {[llength $outside]} {
    error "[llength $outside] logic cells stand outside the spine: [lrange $outside 0 9]"
  }
  puts "Every logic cell stands in the spine"
}

# Halve a list of {item x y} along its longer side until each group holds
# at most size items
proc split_groups {items size {span 1e18}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && ([llength $items] == 1 || $span_x + $span_y <= $span)} {
    return [list $items]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $items $half end] $size $span]]
}

proc group_centre {group} {
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Global routing sees M7 as blocked over a block whose obstructions reach
# M6, so the slices would close it. M8 is given to the router with no
# capacity, which lets M7 cross the slices while signals stop at M7.
#
# The gcell column over each slice along its spine edge gets no M7 either.
# A route can enter that column only across a gcell edge with no
# horizontal track at all (the slice blocks M2 to M6), yet the router took
# that step to borrow the column's M7 when the hub's vertical tracks were
# full. After the clock tree it left a few such edges over after 30
# rounds, and layer assignment turned them into 6,000 to 7,000 of M6
# overflow.
#
# M2 and M3 keep all their tracks. With a quarter of them held back for
# pin access, as in the slice, the first global route of top-4 had not
# finished after 50 minutes, where it takes five with all of them. The
# spine's vertical tracks are nearly all in demand near the hub.
#
# Clock nets stay on M4 and above, where the clock tree step estimates
# them (M5's RC). On M2 to M7 they reached the slices' pins at 226 ps and
# the top's registers at up to 611 ps, against 174 ps and 569 ps on M4 to M7.
proc top_global_route_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M8 1.0
  lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
  set strip [ord::microns_to_dbu 1.2]
  foreach {x0 x1} [list [expr {$spine_x0 - $strip}] $spine_x0 $spine_x1 [expr {$spine_x1 + $strip}]] {
    set_global_routing_region_adjustment [lmap value [list $x0 $spine_y0 $x1 $spine_y1] {ord::dbu_to_microns $value}] \
      -layer M7 -adjustment 1.0
  }
}

# Functional constraints as the slice stages read them, with scan_en free.
# The scan ports are timed against clk, so scan_en and the ring_clk chain's
# ends then become crossings that no repair can meet (1 ps between the
# clocks' nearest edges), and their setup check is dropped. Shift mode
# times them at 10 ns, and hold is still repaired here.
#
# The event link's inputs reach the dispatch registers in the hub over
# little wire, and their hold slack fell the most from the global route's
# estimate to the routed, extracted top: in top-5 from +9.6 ps to -10.8 ps
# at sign-off (ev_data[9]), which the ECO, swapping cells only, cannot
# mend. So the flow sees their minimum input delay 20 ps earlier than the
# sign-off constraints give it, and hold repair pads those paths alone.
#
# The ingress valids reach the slices' clock gate enables. Timed through
# the slice's view, top-12's in1_tvalid missed by 1.6 ps at SS, and flat
# timing of both levels' final netlists and parasitics read -33.7 ps on
# the same path (in3_tvalid -24.5 ps): against the slice's budget for the
# pin, 650 ps after its registers' mean clock arrival, the top's route
# from the port took about 40 ps more than its 205 ps share. So the flow
# sees those inputs later than the sign-off constraints (445 ps).
#
# The other ingress inputs go the same way: in top-13, with the valids
# 35 ps late in the flow, flat timing read -22.2 ps on in1_tdata[20] into
# u_slice1 (in3_tuser[57] -14.7 ps, TNS -66.2 ps) where the view passed.
# In top-14 the flow saw them 25 ps late, and flat timing still read
# -14.9 ps (in3_tdata[34] into u_slice3). Until top-14 the flow also read
# its constraints before any parasitics, and so measured the mean clock
# arrival about 11 ps late, which delayed every input by as much; the
# flow now reads them again on its parasitics (flow/eco.tcl), and sees
# the valids 45 ps and the other ingress inputs 50 ps late.
#
# The timer wheel's macros are clocked from their own gate and its
# buffer, over long clock wires along the spine. In top-13 the deadline
# macro's clock pin came 32 ps later in the routed, extracted top than in
# the global route's estimate (375.4 against 343.3 ps at FF: the wires
# from the last tree buffer to the gate and from the gate's buffer to the
# macros' buffers had 30.8 and 59.7 fF against 19.4 and 42.7 fF
# estimated), and hold at its data pins fell from +23.4 to -3.6 ps. The
# flow gives the macros' clock pins 20 ps more hold uncertainty than
# sign-off's 8 ps, so that hold repair pads those paths by that much.
proc read_top_constraints {} {
  read_constraints
  set_false_path -setup -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]
  set_false_path -setup -from [get_clocks ring_clk] -to [get_ports scan_out*]
  set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {ev_valid ev_data*}]
  set_input_delay {*}[at_mean_arrival clk] -max [expr {445 + 45}] [get_ports {in?_tvalid}]
  set_input_delay {*}[at_mean_arrival clk] -max [expr {445 + 50}] \
    [get_ports {in?_tdata* in?_tkeep* in?_tlast in?_tuser*}]
  set_clock_uncertainty -hold [expr {8 + 20}] [get_pins {u_wheel.u_deadline.u_macro/clk u_wheel.u_flags.u_macro/clk}]
}

# Share of the standard cells that are SLVT
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# The row site outside the spine nearest a point, for a repeater in a band
# or channel window: {x y} in database units
proc repeater_site {x y width} {
  lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
  set best {}
  set best_distance inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $spine_x0 && [$box xMin] < $spine_x1 && [$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1} {
      continue
    }
    set site_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($site_x - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best [list $site_x [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

# A chain of buffers between a slice pin and the rest of its net, the
# first at the first site given. The buffers face the pin's direction.
# masters is one master for every site, or a list with one for each.
proc chain_repeaters {iterm masters sites prefix} {
  set block [ord::get_db_block]
  set outer [$iterm getNet]
  $iterm disconnect
  set net [odb::dbNet_create $block "${prefix}_net0"]
  $iterm connect $net
  set output [$iterm isOutputSignal]
  set index 0
  foreach site $sites {
    set master [lindex $masters [expr {[llength $masters] > 1 ? $index : 0}]]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    $buffer setLocation {*}$site
    $buffer setPlacementStatus PLACED
    incr index
    if {$index < [llength $sites]} {
      set next [odb::dbNet_create $block "${prefix}_net$index"]
    } else {
      set next $outer
    }
    if {$output} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
    } else {
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $next
    }
    set net $next
  }
}

# Each slice's registers see its pin's arrival plus the insertion inside
# the slice, which the Liberty view gives as max_clock_tree_path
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

proc slice_register_mean {lib} {
  set sum 0.0
  set count 0
  foreach {slice pin_arrival inside} [slice_arrivals $lib] {
    set sum [expr {$sum + $pin_arrival + $inside}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc macro_arrivals {} {
  set arrivals {}
  foreach cell [get_cells -filter "ref_name == fakeram7_256x32" *] {
    lappend arrivals [get_full_name $cell] \
      [get_property [get_pins [get_full_name $cell]/clk] arrival_max_rise]
  }
  return $arrivals
}

proc report_balance {lib} {
  lassign [register_arrivals] mean least most count
  puts [format "Slow corner: %d top registers on clk, clock arrival %.1f to %.1f ps, mean %.1f ps" \
    $count $least $most $mean]
  foreach {slice pin_arrival inside} [slice_arrivals $lib] {
    set registers [expr {$pin_arrival + $inside}]
    puts [format "  %s: pin %.1f ps + inside %.1f ps = %.1f ps, top registers %+.1f to %+.1f ps from it" \
      $slice $pin_arrival $inside $registers [expr {$least - $registers}] [expr {$most - $registers}]]
  }
  foreach {macro arrival} [macro_arrivals] {
    puts [format "  %s: clock pin %.1f ps, %+.1f ps from the top's mean" $macro $arrival [expr {$arrival - $mean}]]
  }
}

# Setup and hold, worst and total negative slack, at each corner
proc report_corner_slack {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $check]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]
    }
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $corner {*}$figures]
  }
}

# Scan twins of the flops that synthesis maps to. SDFHx1 has only QN, as
# the flops it replaces.
set ::scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# Each of the top's flops becomes its scan twin in place, keeping its name,
# its D, CLK and QN nets. With a scan enable net given, every scan flop's SE
# goes on it; without one, SE and SI stay open for the scan stage.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^(DFF|DHL|DLL)} $master_name]} {
      continue
    }
    if {![dict exists $::scan_twins $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    lappend flops $inst
  }
  foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
  }
  if {$scan_enable ne ""} {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] eq "NULL"} {
        [$inst findITerm SE] connect $scan_enable
      }
    }
  }
  return [llength $flops]
}

# Site for a chain's repeater near a point: the nearer of the nearest
# spine point and the nearest repeater window. The bands have no rows in
# line with the spine, so a port on the south edge below the spine is
# best served from the spine's end.
proc chain_site {x y master} {
  lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
  set spine_site [list [expr {min(max($x, $spine_x0), $spine_x1 - [$master getWidth])}] \
    [expr {min(max($y, $spine_y0), $spine_y1 - [$master getHeight])}]]
  set window_site [repeater_site $x $y [$master getWidth]]
  set spine_distance [expr {abs([lindex $spine_site 0] - $x) + abs([lindex $spine_site 1] - $y)}]
  set window_distance [expr {abs([lindex $window_site 0] - $x) + abs([lindex $window_site 1] - $y)}]
  return [expr {$spine_distance <= $window_distance ? $spine_site : $window_site}]
}

# Repeaters for an output port far from the pin that drives it, along an
# L-shaped path: along the driver's column to the port's height, then
# along the band or channel to the port. The repeaters stand at equal
# steps of at most spacing along the path, the first one step from the
# driver and the last beside the port, which it alone drives; a point
# outside the spine goes to the nearest repeater window. Returns the
# number placed.
#
# A slice's output gets a buffer beside its pin as well, and that buffer
# alone when the port is nearer than min_length. In top-16 the slice's
# own pin drove the first step of its chain (155 um from a north slice's
# scan output), and sign-off read 423.6 ps of slew at out_repeater383_0/A;
# the south slices' refetch outputs and the west slices' in_tready, too
# near their ports for a chain, met their ports with no buffer at all.
proc chain_output_port {bterm long_master end_master spacing min_length prefix} {
  set block [ord::get_db_block]
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    return 0
  }
  set driver [net_driver $outer]
  set driver_iterm ""
  foreach iterm [$outer getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    }
  }
  if {$driver_iterm eq "" || [regexp {^TIE} [[$driver getMaster] getName]]} {
    return 0
  }
  set from_slice [[$driver getMaster] isBlock]
  lassign [iterm_centre $driver_iterm] driver_x driver_y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set vertical [expr {$port_y - $driver_y}]
  set horizontal [expr {$port_x - $driver_x}]
  set length [expr {abs($vertical) + abs($horizontal)}]
  set chained [expr {$length >= [ord::microns_to_dbu $min_length]}]
  if {!$chained && !$from_slice} {
    return 0
  }
  lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
  # A driver in the spine or on a slice's spine edge runs its column
  # inside the spine
  set spine_x [expr {min(max($driver_x, $spine_x0), $spine_x1 - [$long_master getWidth])}]
  if {abs($spine_x - $driver_x) < [ord::microns_to_dbu 5.0]} {
    set driver_x $spine_x
    set horizontal [expr {$port_x - $driver_x}]
    set length [expr {abs($vertical) + abs($horizontal)}]
  }
  set sites {}
  set masters {}
  if {$from_slice} {
    set master [expr {$chained ? $long_master : $end_master}]
    lappend sites [chain_site $driver_x $driver_y $master]
    lappend masters $master
  }
  set segments [expr {$chained ? int(ceil(double($length) / [ord::microns_to_dbu $spacing])) : 0}]
  for {set index 1} {$index <= $segments} {incr index} {
    set distance [expr {double($length) * $index / $segments}]
    if {$distance <= abs($vertical)} {
      set x $driver_x
      set y [expr {round($driver_y + ($vertical < 0 ? -$distance : $distance))}]
    } else {
      set along [expr {$distance - abs($vertical)}]
      set x [expr {round($driver_x + ($horizontal < 0 ? -$along : $along))}]
      set y $port_y
    }
    set master [expr {$index == $segments ? $end_master : $long_master}]
    lappend sites [chain_site $x $y $master]
    lappend masters $master
  }
  # The port's name goes with the port to the chain's last net. Left on
  # the driver's net, it made the written netlist join that net to the
  # port, so that the port had two drivers and a loop through its chain
  # (top-9: 391 ports, failing sign-off's structure and equivalence
  # checks and the bench's build).
  set port_name [$bterm getName]
  $bterm disconnect
  if {[$outer getName] eq $port_name} {
    $outer rename "${prefix}_source"
  }
  set net $outer
  set index 0
  foreach site $sites master $masters {
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    $buffer setLocation {*}$site
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$index == [llength $sites] - 1 && [$block findNet $port_name] eq "NULL"} {
      set net [odb::dbNet_create $block $port_name]
    } else {
      set net [odb::dbNet_create $block "${prefix}_net$index"]
    }
    [$buffer findITerm Y] connect $net
    incr index
  }
  $bterm connect $net
  return $index
}
