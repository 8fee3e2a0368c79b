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
proc top_global_route_layers {} {
  set_routing_layers -signal M2-M8 -clock M2-M8
  set_global_routing_layer_adjustment M8 1.0
}

# Functional constraints as the slice stages read them, with scan_en free.
# The scan ports are timed against clk, so scan_en and the ring_clk chain's
# ends then become crossings that no repair can meet (1 ps between the
# clocks' nearest edges), and their setup check is dropped. Shift mode
# times them at 10 ns, and hold is still repaired here.
proc read_top_constraints {} {
  read_constraints
  set_false_path -setup -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]
  set_false_path -setup -from [get_clocks ring_clk] -to [get_ports scan_out*]
}
