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

# SLVT buffers and gates, as in the slice. In RVT the trunk reached the
# slices' pins at 259 ps against their budget of 220 ps. A fine gate drives
# its registers directly (see below), so it is an ICGx4.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set trunk_master [$db findMaster BUFx12_ASAP7_75t_SL]
# The slices' own trunk is BUFx16f. On a first global route of top-5,
# made before this change and then discarded, its six buffers as BUFx12
# reached the slices' clock pins at 188 to 193 ps at SS, as BUFx16f at
# 172 to 179 ps, and as BUFx24 at 188 to 194 ps. Top-5 itself, with
# BUFx16f, had insertion at 579.4 ps against the 595 ps limit.
set slice_trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set coarse_gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set fine_gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG*_R [[$inst getMaster] getName]]} {
    $inst swapMaster [expr {[string match *u_gate.u_icg [$inst getName]] ? $coarse_gate_master : $fine_gate_master}]
    incr swapped
  }
}
puts "Clock gates moved to SLVT: $swapped"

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

# A unit's coarse gate (u_gate) stays whole at the root of the unit's
# branch, since copies of it would keep the tree up to each copy running in
# idle. It moves to the centre of its sinks, macros included.
proc is_coarse_gate {inst} {
  return [string match *u_gate.u_icg [$inst getName]]
}

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [list $iterm] [iterm_centre $iterm]]
    }
  }
  return $sinks
}

set coarse_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || ![is_coarse_gate $gate]} {
    continue
  }
  set sinks [gate_sinks $gate]
  if {[llength $sinks]} {
    $gate setLocation {*}[group_centre $sinks]
  }
  lappend coarse_gates $gate
  puts [format "Coarse gate %s: %d sinks" [$gate getName] [llength $sinks]]
}
if {[llength $coarse_gates] == 0} {
  error "no coarse clock gates (u_gate) found"
}

# Fine gates are cloned, one copy for each group of up to 12 registers
# within 40 um, each copy beside its group, as in the slice. A copy takes
# its scan enable from the nearest leaf of the scan-enable tree: on the
# original's net, the copies of one gate spread that net across the spine.
# In top-4 the copies of a gate whose SE sat on a repair buffer rather
# than a leaf stayed on it, and reached 430 ps of slew at FF.
set scan_enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf* [$inst getName]]} {
    lappend scan_enable_leaves [concat [list [[$inst findITerm Y] getNet]] [iterm_centre [$inst findITerm Y]]]
  }
}
proc nearest_scan_enable {x y} {
  global scan_enable_leaves
  set best ""
  set best_distance inf
  foreach leaf $scan_enable_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set gate_group 12
set gate_span [ord::microns_to_dbu 40.0]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [is_coarse_gate $gate]} {
    continue
  }
  set sinks [gate_sinks $gate]
  set groups [split_groups $sinks $gate_group $gate_span]
  if {[llength $groups] == 1} {
    if {[llength $sinks]} {
      $gate setLocation {*}[group_centre $sinks]
    }
    continue
  }
  set copy 0
  foreach group $groups {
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
    set scan_enable_net [nearest_scan_enable $x $y]
    if {$scan_enable_net ne ""} {
      [$clone findITerm SE] disconnect
      [$clone findITerm SE] connect $scan_enable_net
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

# The timer wheel's macro clock pins are kept out of the tree builder,
# which would give them a tree of their own, and hang on their gate's
# branch afterwards. Each pin remembers the gate (or the clock port) it
# belongs to.
proc source_net {source} {
  global clock_net
  if {$source eq "port"} {
    return $clock_net
  }
  return [[$source findITerm GCLK] getNet]
}
set macro_clock_pins {}
foreach source [concat port $coarse_gates] {
  foreach iterm [[source_net $source] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins [list $iterm $source]
    }
  }
}
foreach pin $macro_clock_pins {
  [lindex $pin 0] disconnect
}
puts "Held [llength $macro_clock_pins] macro clock pins off the tree"

# Fine gates drive their groups directly. Left to the tree builder in
# top-3, each group got a root buffer and two leaf buffers (1,014 BUFx12 in
# all, 4% of the spine), and every other branch was padded to match.
set fine_nets {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && ![is_coarse_gate $gate]} {
    lappend fine_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set_cts_config -skip_nets $fine_nets
puts "Fine gate nets left to their gates: [llength $fine_nets]"

# Tree. SLVT is free for the tree builder only. Left free for repair too,
# 213 signal cells went to SLVT buffers. Clock gates are the builder's
# macro sinks, clustered as in the slice.
unset_dont_use [get_lib_cells $clock_buffers]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 35 \
  -repair_clock_nets
set_dont_use [get_lib_cells $clock_buffers]

# Leaf buffers far from their loads. The builder's tree is drawn for a
# square and the spine is 16 um by 331 um: in top-5 one leaf buffer of the
# ungated register tree stood at y 68 um and drove 13 registers at y 150
# to 222 um, and sign-off found 219.5 ps of clock slew at TT on them (limit
# 60). A tree buffer whose loads are all registers, gates or macros, and
# whose loads' centre lies more than 20 um from it, moves to that centre.
# That alone left top-10 with 179.1 ps at TT on 19 pins: the leaf of
# ev_credit_valid[2] also drove registers 160 um from it. So a leaf's loads
# are first cut, in order along the spine, into groups that span at most
# 40 um; the first group keeps the buffer, and each other group gets a copy
# of it, fed from the same net, at its own centre. The copies are at the
# same depth as the buffer, and the balance step below then measures the
# new arrivals.
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set leaf_reach [ord::microns_to_dbu 20.0]
set leaf_span [ord::microns_to_dbu 40.0]
proc place_leaf {inst x y} {
  global spine_x0 spine_y0 spine_x1 spine_y1
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {min(max($x - $width / 2, $spine_x0), $spine_x1 - $width)}] \
    [expr {min(max($y, $spine_y0), $spine_y1 - [[$inst getMaster] getHeight])}]
}
set moved_leaves 0
set leaf_copies 0
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net ne "NULL"} {
    lappend leaf_nets [list $inst $net]
  }
}
foreach item $leaf_nets {
  lassign $item inst net
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # The builder's dummy loads drive nothing and stay with the buffer
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lappend loads [concat [list $iterm] [iterm_centre $iterm]]
  }
  if {!$leaf || [llength $loads] == 0} {
    continue
  }
  set groups {}
  set group {}
  set group_y0 0
  foreach load [lsort -integer -index 2 $loads] {
    if {[llength $group] && [lindex $load 2] - $group_y0 > $leaf_span} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set group_y0 [lindex $load 2]
    }
    lappend group $load
  }
  lappend groups $group
  # The buffer keeps the largest group
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  lassign [group_centre [lindex $groups 0]] x y
  lassign [iterm_centre [$inst getFirstOutput]] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) > $leaf_reach} {
    place_leaf $inst $x $y
    incr moved_leaves
  }
  set feed [[$inst findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] "clock_leaf_copy$leaf_copies"]
    set copy_net [odb::dbNet_create $block "clock_leaf$leaf_copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [group_centre $group] x y
    place_leaf $copy $x $y
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
}
puts "Leaf buffers moved to their loads' centre: $moved_leaves; copies for loads over 40 um apart: $leaf_copies"

# Leaf buffers of each branch that drives registers directly, by the
# branch's source: the clock port or a coarse gate
set source_of [dict create [$clock_net getName] port]
foreach gate $coarse_gates {
  dict set source_of [[source_net $gate] getName] $gate
}
set leaf_buffers {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set upstream $net
  while {![dict exists $source_of [$upstream getName]]} {
    set source [net_driver $upstream]
    if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
      break
    }
    set upstream [[$source findITerm A] getNet]
  }
  if {[dict exists $source_of [$upstream getName]]} {
    lappend leaf_buffers [concat [list $driver] [iterm_centre [$driver findITerm Y]] \
      [list [dict get $source_of [$upstream getName]]]]
  }
}

# A macro clock pin loads 25 fF, so a strong buffer stands beside the pin,
# fed from the same net as the nearest leaf buffer of its own branch, or
# from the branch's gate when the branch has no registers (the timer
# wheel's macros are alone on u_wheel's gate)
#
# A gate whose only sinks are macros (the timer wheel's, at both ends of
# the spine) gets a strong buffer of its own beside it, which drives the
# macros' buffers. In top-12 the wheel's ICGx2 drove the two long wires
# itself (66 fF) and sign-off read 406.4 ps of slew at the far buffer's
# input at SS, against a limit of 320 ps.
set macro_clock_offset [ord::microns_to_dbu 2.0]
set macro_clock_buffers {}
set gate_buffer_net [dict create]
set index 0
foreach pin $macro_clock_pins {
  set source [lindex $pin 1]
  if {$source eq "port" || [dict exists $gate_buffer_net [$source getName]]
      || [llength [gate_sinks $source]] != 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $trunk_master "macro_gate_buffer$index"]
  $buffer setLocation {*}[$source getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [source_net $source]
  set net [odb::dbNet_create $block "macro_gate_clock$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  dict set gate_buffer_net [$source getName] $net
  puts "Macro-only gate [$source getName] drives [$buffer getName]"
  incr index
}
set index 0
foreach pin $macro_clock_pins {
  lassign $pin iterm source
  lassign [iterm_centre $iterm] pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaf_buffers {
    lassign $leaf driver x y leaf_source
    if {$leaf_source ne $source} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "" && $source ne "port" && [dict exists $gate_buffer_net [$source getName]]} {
    set feed [dict get $gate_buffer_net [$source getName]]
  } elseif {$best eq ""} {
    set feed [source_net $source]
  } else {
    set feed [[$best findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $trunk_master "macro_clock_buffer$index"]
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $macro_clock_offset - [$trunk_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $macro_clock_offset}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "macro_clock$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_clock_buffers [list $buffer $source]
  puts [format "Macro clock %s/%s on %s, fed from %s" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [$feed getName]]
  incr index
}
global_connect
detailed_placement

# Balance, as in the slice. The builder balances a coarse gate's branch as
# a whole, so fine gates that it clustered alone run ahead of the rest.
# Each buffer or gate of the tree gets BUFx12s ahead of its input, one for
# each 21 ps by which the latest sink below it precedes the top's latest
# sink, less those already ahead of its parent. The slices' clock pins are
# off the tree here and get their own trunk below. The timer wheel's macros
# are left out: hung below their gate, they came 166 ps after the latest
# register, and balancing to them delayed every register by that much. The
# step after the trunk moves their gate up the tree instead.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
set balance_step 21.0
set sink_arrival [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    set name [$inst getName]/CLK
    dict set sink_arrival $name [get_property [get_pins $name] arrival_max_rise]
  }
}
set top_latest [tcl::mathfunc::max {*}[dict values $sink_arrival]]
set ordered [lsort -real -stride 2 -index 1 $sink_arrival]
set count [expr {[llength $ordered] / 2}]
foreach share {0.0 0.05 0.25 0.5 0.75 0.95 0.99 1.0} {
  set at [expr {int($share * ($count - 1))}]
  puts [format "Sink arrival at %3.0f%%: %.1f ps (%s)" [expr {100 * $share}] \
    [lindex $ordered [expr {2 * $at + 1}]] [lindex $ordered [expr {2 * $at}]]]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {([string match BUF* $master] || [string match ICG* $master])
        && $output ne "NULL" && [$output getNet] ne "NULL"
        && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc latest_below {net} {
  global sink_arrival latest_of
  set latest -1.0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $sink_arrival $name]} {
      set latest [expr {max($latest, [dict get $sink_arrival $name])}]
    }
  }
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    set below [latest_below [[$inst getFirstOutput] getNet]]
    dict set latest_of [$inst getName] $below
    set latest [expr {max($latest, $below)}]
  }
  return $latest
}

proc balance_below {net ahead} {
  global block trunk_master balance_step top_latest latest_of balance_buffers
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    set latest [dict get $latest_of [$inst getName]]
    set count 0
    if {$latest > 0} {
      set count [expr {max(0, int(($top_latest - $latest) / $balance_step) - $ahead)}]
    }
    if {$count > 0} {
      set feed [$iterm getNet]
      $iterm disconnect
      lassign [$inst getLocation] x y
      for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $trunk_master "clock_balance_buffer$balance_buffers"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block "clock_balance$balance_buffers"]
        $feed setSigType CLOCK
        [$buffer findITerm Y] connect $feed
        incr balance_buffers
      }
      $iterm connect $feed
    }
    balance_below [[$inst getFirstOutput] getNet] [expr {$ahead + $count}]
  }
}

set latest_of [dict create]
set balance_buffers 0
latest_below $clock_net
balance_below $clock_net 0
puts [format "Balance: %d buffers against a latest sink at %.1f ps" $balance_buffers $top_latest]
global_connect
detailed_placement

# Slice trunk: a buffer at the spine's south end beside the clock pin, one
# at the centre of the four slice clock pins, and one beside each pin. With
# the four pins on the centre buffer, the pins saw 260 ps of slew.
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set sum_y 0
foreach iterm $slice_clock_pins {
  incr sum_y [lindex [iterm_centre $iterm] 1]
}
set trunk_width [$slice_trunk_master getWidth]
set trunk_sites [list \
  [list [expr {min(max($pin_x, $spine_x0), $spine_x1 - $trunk_width)}] $spine_y0] \
  [list [expr {($spine_x0 + $spine_x1 - $trunk_width) / 2}] [expr {$sum_y / [llength $slice_clock_pins]}]]]
set net $clock_net
set index 0
foreach site $trunk_sites {
  set buffer [odb::dbInst_create $block $slice_trunk_master "slice_clock_buffer$index"]
  $buffer setLocation {*}$site
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "slice_clock$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  incr index
}
foreach iterm $slice_clock_pins {
  lassign [iterm_centre $iterm] x y
  set x [expr {min(max($x, $spine_x0), $spine_x1 - $trunk_width)}]
  set buffer [odb::dbInst_create $block $slice_trunk_master "slice_clock_buffer$index"]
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

# The timer wheel's macros sit one gate and one buffer below the leaf
# level of the register tree, so they would be clocked that much after the
# registers. Their gate's clock input is moved up the tree, one level at a
# time, while that brings the macros nearer the registers' mean arrival.
proc macro_lateness {} {
  set mean [lindex [register_arrivals] 0]
  set worst -inf
  foreach {macro arrival} [macro_arrivals] {
    set worst [expr {max($worst, $arrival - $mean)}]
  }
  return $worst
}

foreach gate $coarse_gates {
  set branch_macros 0
  foreach entry $macro_clock_buffers {
    if {[lindex $entry 1] eq $gate} {
      incr branch_macros
    }
  }
  if {$branch_macros == 0 || ([llength [gate_sinks $gate]] != $branch_macros
      && ![dict exists $gate_buffer_net [$gate getName]])} {
    continue
  }
  set lateness [macro_lateness]
  set leaf_net [[$gate findITerm CLK] getNet]
  while {1} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream
    estimate_parasitics -placement
    set moved [macro_lateness]
    if {abs($moved) >= abs($lateness)} {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    puts [format "Gate %s moved up to %s: macros %+.1f ps from the registers' mean, were %+.1f ps" \
      [$gate getName] [$upstream getName] $moved $lateness]
    set lateness $moved
  }

  # Buffers that the move left without loads
  set net $leaf_net
  while {$net ne [[$gate findITerm CLK] getNet] && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
  estimate_parasitics -placement
}

# The slices' registers come later than the top's, since a slice's own
# insertion is longer than the top's tree below the trunk. The top's tree
# is delayed with a chain of buffers at its root, a stage at a time, while
# a stage brings the difference nearer its aim. After global routing (clock
# nets on M4 to M7) the top's registers came 26 ps later than this
# estimate and the slices' pins 4 ps earlier, so the top's mean is aimed
# 25 ps ahead of the slices'. An aim of 14 ps (top-16's first tree) took a
# second stage, left the slices' registers 6.1 ps after the top's, and cost
# the ingress valids into the slices 64 ps of setup at global route
# (-96.3 ps after repair, against top-15's -32.4 ps), most likely since their input
# budgets count from the registers' mean clock arrival, which moved with it.
#
# The insertion limit does not stop the chain. With a slice insertion of
# 401 ps the slices' registers alone came at 634 ps, and with the top held
# under the limit they ran 98 ps after the top's, which took 2,954 hold
# buffers and left 23 refetch repeaters that could not be placed.
set insertion_limit 595.0
set route_allowance 25.0
set tree_loads {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "slice_clock_buffer0"} {
    lappend tree_loads $iterm
  }
}
set location [[$block findInst slice_clock_buffer0] getLocation]
set net $clock_net
set stages 0
set difference [expr {[slice_register_mean $slice_views/rtb_slice_ss.lib] - [lindex [register_arrivals] 0]}]
puts [format "Slices' registers %.1f ps after the top's" $difference]
while {$difference > $route_allowance} {
  set buffer [odb::dbInst_create $block $trunk_master "tree_delay_buffer$stages"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set stage_net [odb::dbNet_create $block "tree_delay$stages"]
  $stage_net setSigType CLOCK
  [$buffer findITerm Y] connect $stage_net
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $stage_net
  }
  estimate_parasitics -placement
  set new_difference [expr {[slice_register_mean $slice_views/rtb_slice_ss.lib] - [lindex [register_arrivals] 0]}]
  if {abs($new_difference - $route_allowance) >= abs($difference - $route_allowance)} {
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $stage_net
    estimate_parasitics -placement
    break
  }
  set net $stage_net
  set difference $new_difference
  incr stages
}
puts [format "%d delay stages at the tree's root, slices' registers now %.1f ps after the top's" \
  $stages $difference]
set latest [expr {max([lindex [register_arrivals] 2], [slice_register_mean $slice_views/rtb_slice_ss.lib])}]
if {$latest > $insertion_limit} {
  puts [format "Warning: registers clocked at up to %.1f ps, past the insertion limit of %.1f ps" \
    $latest $insertion_limit]
}
global_connect
detailed_placement
estimate_parasitics -placement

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

# Repair at both corners, with the slice's hold margin. Buffer removal is
# off because the setup repair took out the planted repeaters of
# in1_tvalid and in3_tvalid, which left 409 ps of slew at the slice pin.
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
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
report_checks -path_delay max -corner slow -through [get_ports {rf0_valid rf1_valid}] \
  -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share
sta::redirect_file_end
puts [exec cat $reports]
