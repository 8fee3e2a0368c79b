# Clock tree and timing repair with propagated clocks

source flow/common.tcl

load_design $::env(INPUT)
read_constraints
set_wire_parasitics
keep_out_cells
set_routing_layers -signal $routing_layers -clock $routing_layers

# Clock wires are estimated with M5's RC (19 ohm/um). The platform's figure
# of 51 ohm/um overstates the tree's delay.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# A unit's coarse gate (u_gate) stays whole at the root of the unit's
# branch: cloned out to groups of sinks, it would leave the tree up to every
# group running in idle.
proc is_coarse_gate {inst} {
  return [string match *u_gate.u_icg [$inst getName]]
}

# The tree is built of SLVT buffers and clock gates. In RVT the insertion
# delay at SS was about 500 ps, against the slice's budget of 330 ps. A
# fine gate drives its registers with no buffer between (see below), so it
# is an ICGx4, which at 15 fF is 10 ps faster than the ICGx2.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set coarse_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set fine_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
unset_dont_use [get_lib_cells [concat $clock_buffers ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_SL]]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG*_R [[$inst getMaster] getName]]} {
    $inst swapMaster [expr {[is_coarse_gate $inst] ? $coarse_gate_master : $fine_gate_master}]
    incr swapped
  }
}
puts "Clock gates moved to SLVT: $swapped"

# Clock gates with many registers are cloned, one copy for each group of up
# to 20 nearby registers. A gate then drives its group directly, which
# narrows the spread of clock arrival at the registers. The registers of one
# enable are often scattered, so a group is also split while its width plus
# height exceeds 60 um: a gate took up to 80 ps to reach a group 144 um
# across, against 30 to 55 ps for the others. With groups of 20 within
# 60 um, sign-off read up to 84 ps of clock slew at TT behind the gates
# (limit 60) in slice-10b, so groups became 12 within 40 um. Slice-16 then
# read 63.2 ps at TT on the two far registers of one group 35 um across,
# whose gate stood 22 um from them with 16.6 fF of wire (the next worst
# group read 49.5 ps), so groups are now 12 within 30 um.
set gate_group 12
set gate_span [ord::microns_to_dbu 30.0]
proc split_groups {items size span} {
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

# A clock gate that moves, and every clone, takes its SE pin from the
# scan-enable leaf net of the scan flop nearest its new place. Left on the
# original's net, one buffer drove a gate and all its clones across the
# slice, and sign-off read up to 372 ps of slew at their SE pins (slice-11).
set flop_enables {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flop_enables [list [[$inst findITerm SE] getNet] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
proc scan_enable_near {x y} {
  global flop_enables
  set best_distance inf
  foreach flop $flop_enables {
    lassign $flop net flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
proc move_scan_enable {gate x y} {
  set iterm [$gate findITerm SE]
  $iterm disconnect
  $iterm connect [scan_enable_near $x $y]
}

# A coarse gate moves to the centre of its sinks, and the tree builder
# makes the branch below it.
set coarse_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || ![is_coarse_gate $gate]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $gate setLocation $x $y
    move_scan_enable $gate $x $y
  }
  lappend coarse_gates $gate
  puts [format "Coarse gate %s: %d sinks" [$gate getName] [llength $xs]]
}
if {[llength $coarse_gates] == 0} {
  error "no coarse clock gates (u_gate) found"
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [is_coarse_gate $gate]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups [split_groups $sinks $gate_group $gate_span]
  if {[llength $groups] == 1} {
    continue
  }
  set copy 0
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

    # The first group keeps the original gate
    if {$copy == 0} {
      $gate setLocation $x $y
      move_scan_enable $gate $x $y
      incr copy
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$copy"]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm SE] connect [scan_enable_near $x $y]
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$copy"]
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
legalize

# SRAM clock pins are kept out of the tree builder, which would put them on a
# tree of their own that is not balanced with the flops. The macros hang on
# their units' coarse gates; each pin remembers the gate (or the clock port)
# whose branch it belongs to.
proc source_net {source} {
  global clock_net
  if {$source eq "port"} {
    return $clock_net
  }
  return [[$source findITerm GCLK] getNet]
}
# A branch with only a few registers (the descriptor table's and the ring's
# gates clock their two macros and one flop) keeps its macros on the tree:
# with no leaf buffer to feed them, the macros' clock came 240 ps after the
# registers'. The builder then balances that branch as a whole.
set macro_clock_pins {}
foreach source [concat port $coarse_gates] {
  set macros {}
  set registers 0
  foreach iterm [[source_net $source] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros [list $iterm $source]
    } elseif {[$iterm isInputSignal]} {
      incr registers
    }
  }
  if {$registers >= 20} {
    set macro_clock_pins [concat $macro_clock_pins $macros]
  } elseif {[llength $macros]} {
    puts "Macros of [[source_net $source] getName] stay on the tree ($registers other sinks)"
  }
}
foreach pin $macro_clock_pins {
  [lindex $pin 0] disconnect
}
puts "Held [llength $macro_clock_pins] macro clock pins off the tree"

# Fine gates drive their groups directly. Left to the tree builder, each
# group of up to 20 registers (slice-9) got a tree of two BUFx12 levels below its
# gate, 60 ps from gate to register where the gate alone takes about 35.
# The builder balances the other branches to the latest register, so every
# branch carried those two levels as padding.
set fine_nets {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && ![is_coarse_gate $gate]} {
    lappend fine_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
set_cts_config -skip_nets $fine_nets
puts "Fine gate nets left to their gates: [llength $fine_nets]"

# Tree. Clock gates are the builder's macro sinks. Its default clusters
# of 4 within 168 um put up to 45 um of wire on a leaf buffer and a fourth
# level in the large units' branches. Within 30 um, scattered gates were
# left in clusters of one, driven straight from the branch buffers and
# 45 ps ahead of the rest. A leaf buffer drives up to 8 gates (18 fF of
# clock pins), so it is a BUFx12.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 35 \
  -repair_clock_nets

# Leaf buffers of each branch that drives registers directly (no fine gate
# between), by the branch's source: the clock port or a coarse gate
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

  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  # Buffers only, up to the branch's source
  set upstream $net
  while {![dict exists $source_of [$upstream getName]]} {
    set source NULL
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} {
      break
    }
    set upstream [[$source findITerm A] getNet]
  }
  if {[dict exists $source_of [$upstream getName]]} {
    set box [$driver getBBox]
    lappend leaf_buffers [list $driver \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [dict get $source_of [$upstream getName]]]
  }
}

# A macro clock pin loads 25 fF, so a strong buffer stands beside the pin,
# fed from the same net as the nearest leaf buffer of its own branch (the
# port's or its unit's coarse gate's). A copy of the leaf
# buffer in the leaf's place clocked the macros up to 95 ps after the
# registers.
set macro_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set macro_clock_offset [ord::microns_to_dbu 2.0]
set index 0
foreach pin $macro_clock_pins {
  lassign $pin iterm source
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  # A branch with no leaf buffer feeds the pin's buffer from its source
  if {$best eq ""} {
    set feed [source_net $source]
    set best_distance 0
  } else {
    set feed [[$best findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_clock_master "macro_clock_buffer$index"]
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $macro_clock_offset}]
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
  puts [format "Macro clock %s/%s on %s, fed beside %s, %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] \
    [expr {$best eq "" ? [$feed getName] : [$best getName]}] \
    [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
legalize

# Constraints again, now with propagated clocks and port budgets that count
# from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Balance. The builder balances a coarse gate's branch as a whole, by the
# mean arrival at its registers, so inside a unit the fine gates that it
# clustered alone ran up to 45 ps ahead and those on far clusters 40 ps
# behind. Each buffer or gate of the tree gets BUFx12s ahead of its input,
# one for each 21 ps by which the latest sink below it precedes the latest
# sink of the slice, less those already ahead of its parent. Dummy loads
# (cells with no output net) are passed over.
set balance_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set balance_step 21.0
set sink_arrival [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        dict set sink_arrival $name [get_property [get_pins $name] arrival_max_rise]
      }
    }
  } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    set name [$inst getName]/CLK
    dict set sink_arrival $name [get_property [get_pins $name] arrival_max_rise]
  }
}
set slice_latest [tcl::mathfunc::max {*}[dict values $sink_arrival]]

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
  global block balance_master balance_step slice_latest latest_of balance_buffers
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    set latest [dict get $latest_of [$inst getName]]
    set count 0
    if {$latest > 0} {
      set count [expr {max(0, int(($slice_latest - $latest) / $balance_step) - $ahead)}]
    }
    if {$count > 0} {
      set feed [$iterm getNet]
      $iterm disconnect
      lassign [$inst getLocation] x y
      for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $balance_master "clock_balance_buffer$balance_buffers"]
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
puts [format "Balance: %d buffers against a latest sink at %.1f ps" \
  $balance_buffers $slice_latest]
global_connect
legalize
estimate_parasitics -placement

set reports $out_dir/4_cts_timing.rpt
proc report_tree {} {
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}

sta::redirect_file_begin $reports
puts "Before repair"
report_tree
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end

# Repair at both corners. The hold margin covers the few ps that the block
# loses in flat timing at the top.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# Setup repair put a BUFx3 ahead of the scan enable's BUFx24, which left up
# to 515 ps of slew at the clock gates' SE pins
repair_design

# Legal placement, new cells on the supplies
legalize
optimize_mirroring
check_placement -verbose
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
