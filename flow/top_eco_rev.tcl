# Top ECO revision on the routed base: egress pins on the north edge
# Environment: INPUT (the base's 6_final.odb), SPEF (its parasitics),
# SLICE_VIEWS, OUT_DIR

set ::env(LEVEL) rtb_top
source flow/common.tcl
source flow/top_procs.tcl
read_liberty -corner slow $::env(SLICE_VIEWS)/rtb_slice_ss.lib
read_liberty -corner fast $::env(SLICE_VIEWS)/rtb_slice_ff.lib
load_design $::env(INPUT)
set ::clock_tree_built 1
set_wire_parasitics
keep_out_cells
set db [ord::get_db]
set block [ord::get_db_block]
set out_dir [file normalize $out_dir]
set reports $out_dir/6_final_timing.rpt
set changes_report $out_dir/6_final_changes.rpt
file delete -force $reports $changes_report

# Sign-off's functional constraints, then the revision's budgets. The
# flow's own margins of the base stages are left out: the revision judges
# only the paths it changes, and judges them as sign-off does.
set eco_sdc flow/rtb_top_eco.func.sdc
proc read_eco_constraints {} {
  global sdc_func eco_sdc
  read_sdc $sdc_func
  read_sdc $eco_sdc
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Paths that the revision's budgets tighten or that its pins lengthen
set egress_outputs {eg_tvalid eg_tdata* eg_tkeep* eg_tlast eg_tuser*}
set event_inputs {ev_valid ev_data*}
set credit_outputs {ev_ready ev_credit_valid* ev_credit_data*}

# Each path as its slack, endpoint and the cells that drive it, taken at
# once: the next search frees the path objects
proc eco_paths {slack_max {groups {egress credit event}}} {
  global egress_outputs event_inputs credit_outputs
  set selections [dict create \
    egress [list -to [get_ports $egress_outputs]] \
    credit [list -to [get_ports $credit_outputs]] \
    event [list -from [get_ports $event_inputs]]]
  set found {}
  foreach group $groups {
    foreach path [find_timing_paths -path_delay max -corner slow {*}[dict get $selections $group] \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_max] {
      lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]] [path_cells $path]]
    }
  }
  return $found
}

proc report_eco_slack {title} {
  global egress_outputs event_inputs credit_outputs
  puts $title
  foreach {label args} [list \
      "egress outputs" [list -to [get_ports $egress_outputs]] \
      "credit outputs" [list -to [get_ports $credit_outputs]] \
      "event inputs" [list -from [get_ports $event_inputs]]] {
    foreach corner {slow fast} check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -corner $corner {*}$args \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        puts [format "  %-15s %-4s %s: no path" $label $corner [dict get {max setup min hold} $check]]
        continue
      }
      puts [format "  %-15s %-4s %-5s %7.1f ps at %s" $label $corner [dict get {max setup min hold} $check] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_corner_slack
}

# Clock cells: the drivers of every clock net, the clock gates among them.
# None of them is swapped, sized or moved, and no clock net is routed
# again.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set iterm [net_driver_iterm $net]
  if {$iterm ne ""} {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
puts "Clock cells held as they are: [dict size $clock_cells]"

# The base, as it stands, against the revision's budgets
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -global_routing
}
read_eco_constraints
sta::redirect_file_begin $reports
report_eco_slack "The base, against the revision's budgets"
sta::redirect_file_end

# Every cell as the base has it, to count the changes by
set base_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Fill goes until the end, so that legalisation finds the rows' gaps
remove_fillers

# The global router watches cell changes once it has started, and routes
# the nets whose wires are taken out when its incremental route ends
top_global_route_layers
global_route -start_incremental

## Threshold swaps and sizing

# Masters of the other flavour, by name
proc other_flavour {master_name from to} {
  regsub "_ASAP7_75t_$from\$" $master_name "_ASAP7_75t_$to" name
  if {$name eq $master_name} {
    return ""
  }
  return [[ord::get_db] findMaster $name]
}

# The next larger drive of a master with the same function, flavour and
# pins, among the sizes that mapping may use
proc larger_master {master} {
  set name [$master getName]
  if {![regexp {^(.*?)(x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(R|SL)$} $name -> family size flavour]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^${family}(x\\d+f?)_ASAP7_75t_${flavour}\$" $other_name]} {
        continue
      }
      if {[$other getWidth] <= [$master getWidth]
          || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      if {$best eq "" || [$other getWidth] < [$best getWidth]} {
        set best $other
      }
    }
  }
  return $best
}

# The cells that drive a path's pins, leaving out clock cells, the slices
# and the hold stage's delay buffers, so that hold keeps what they bought
proc path_cells {path} {
  global clock_cells
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $clock_cells [$inst getName]] || [string match hold* [$inst getName]]} {
      continue
    }
    lappend names [$inst getName]
  }
  return $names
}

# Half perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Every RVT cell on a path short of the target goes to SLVT. Once no swap
# is left, and where sizing is allowed, each cell on such a path that
# drives a net spanning more than 20 um goes one size up. Sizing changes
# a cell's width, so it is done only ahead of legalisation and routing.
set swapped_cells {}
set sized_cells {}
proc repair_eco_paths {target sizing groups} {
  global block swapped_cells sized_cells
  for {set round 1} {$round <= 6} {incr round} {
    set failing [lmap path [eco_paths $target $groups] {lindex $path 2}]
    if {![llength $failing]} {
      break
    }
    set swapped 0
    set sized 0
    foreach names $failing {
      foreach name $names {
        set inst [$block findInst $name]
        set faster [other_flavour [[$inst getMaster] getName] R SL]
        if {$faster ne ""} {
          $inst swapMaster $faster
          dict set swapped_cells $name 1
          incr swapped
        }
      }
    }
    if {$swapped == 0 && $sizing} {
      foreach names $failing {
        foreach name $names {
          set inst [$block findInst $name]
          if {[dict exists $sized_cells $name] || [string match SDF* [[$inst getMaster] getName]]} {
            continue
          }
          set output ""
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              set output $iterm
            }
          }
          set larger [larger_master [$inst getMaster]]
          if {$larger ne "" && $output ne "" && [net_span [$output getNet]] > 20.0} {
            $inst swapMaster $larger
            dict set sized_cells $name 1
            incr sized
          }
        }
      }
    }
    puts [format "Repair round %d (target %+.1f ps): %d paths short, %d cells to SLVT, %d sized up" \
      $round $target [llength $failing] $swapped $sized]
    if {$swapped + $sized == 0} {
      break
    }
  }
}

## Event link and credit lanes

# Their nets stay as the base routed them, so the base's parasitics time
# them as sign-off will. They are repaired first, to 5 ps.
repair_eco_paths 5.0 1 {credit event}

## Egress pins on the north edge

# The egress ports in their order along the east edge, from north to south
set egress {}
foreach bterm [$block getBTerms] {
  if {[string match eg_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend egress [list $bterm [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set egress [lmap item [lsort -integer -decreasing -index 1 $egress] {lindex $item 0}]

# Slots on every fourth M7 track, centred on the spine, 0.4 um pins as the
# floorplan draws them. A track within 0.2 um of a supply strap is
# skipped, since the pin could then be reached only along the edge.
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set die [$block getDieArea]
set die_top [$die yMax]
set pin_layer [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set pin_width [$pin_layer getWidth]
set pin_length [dbu 0.4]
set clearance [dbu 0.2]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer && [$box yMax] > $die_top - [dbu 2.0]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set slot_step [expr {4 * $track_step}]
set centre [expr {($spine_x0 + $spine_x1) / 2}]
set first [expr {$centre - [llength $egress] * $slot_step * 55 / 100}]
set track [expr {$track_origin + (($first - $track_origin) / $slot_step) * $slot_step}]
set slots {}
while {[llength $slots] < [llength $egress]} {
  set free 1
  foreach strap $straps {
    lassign $strap strap_x0 strap_x1
    if {$track + $pin_width / 2 + $clearance > $strap_x0 && $track - $pin_width / 2 - $clearance < $strap_x1} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend slots $track
  }
  incr track $slot_step
}

# Each egress output's chain: the cell that drives it, other than a
# buffer, and the buffers from there to the port. Every net inside the
# chain must have one load, so that the chain can be cut and joined again.
proc egress_chain {bterm} {
  global clock_cells
  set buffers {}
  set net [$bterm getNet]
  while {1} {
    set iterm [net_driver_iterm $net]
    if {$iterm eq ""} {
      error "[$net getName] on the chain of [$bterm getName] has no driver"
    }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [dict exists $clock_cells [$inst getName]]} {
      break
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      error "[$net getName] on the chain of [$bterm getName] has more than one load"
    }
    set buffers [linsert $buffers 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return [list $iterm $buffers]
}

proc inside_spine {inst} {
  lassign [spine_box] x0 y0 x1 y1
  set box [$inst getBBox]
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

# The chains' starts: the last buffer that stands in the spine, or the
# driver. The buffers past it, in the east channel and at the east edge,
# are free to go.
set chains {}
set tready_loads {}
foreach bterm $egress {
  if {[$bterm getIoType] ne "OUTPUT"} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend tready_loads [concat [list $iterm] [iterm_centre $iterm]]
    }
    continue
  }
  lassign [egress_chain $bterm] driver buffers
  set start $driver
  set kept {}
  set free {}
  foreach buffer $buffers {
    if {![llength $free] && [inside_spine $buffer]} {
      lappend kept $buffer
      set start [$buffer findITerm Y]
    } else {
      lappend free $buffer
    }
  }
  dict set chains [$bterm getName] [list $start $kept $free]
}

# Order: the east edge from north to south becomes the north edge from
# east to west, as if the edge were folded up about the north-east
# corner. Every chain starts in the hub within 3 um of the spine's east
# edge, so the two ways round differ little. On top-16's global route
# this way took 3,280.7 um across from the chains' starts to their pins
# in all, the other 3,366.4 um.
set starts {}
foreach bterm $egress {
  if {[dict exists $chains [$bterm getName]]} {
    lappend starts [lindex [iterm_centre [lindex [dict get $chains [$bterm getName]] 0]] 0]
  } else {
    lappend starts [lindex [group_centre $tready_loads] 0]
  }
}
foreach label {"east to west" "west to east"} order [list [lreverse $slots] $slots] {
  set length 0
  foreach x $starts slot $order {
    set length [expr {$length + abs($slot - $x)}]
  }
  puts [format "Egress pins from %s: %.1f um across from the chains' starts in all" $label [um $length]]
}

set slots [lreverse $slots]
foreach bterm $egress slot $slots {
  set old [lindex [$bterm getBPins] 0]
  set status [$old getPlacementStatus]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer [expr {$slot - $pin_width / 2}] [expr {$die_top - $pin_length}] \
    [expr {$slot + $pin_width / 2}] $die_top
  $bpin setPlacementStatus $status
}
# Each port is joined to its net again, so that the incremental route
# takes the net up, whatever else changes on it
foreach bterm $egress {
  set net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
}
puts [format "Egress pins: %d on M7 at the north edge, x %.3f to %.3f um" \
  [llength $egress] [um [lindex $slots 0]] [um [lindex $slots end]]]

## Egress chains towards the north pins

# Each chain runs up the spine from its start and then across the north
# band to its pin. Its two repeaters stand in a column of the spine's east
# half, one halfway up to the timer wheel's north macro and one at the
# macro's foot, and the second drives the rest of the way to the pin, 80
# to 110 um. Above the macro the spine's rows are over 90% full and they
# end at the band, and the band windows nearest the spine lie 42 um to
# either side of it. The columns go to the chains in the order of their
# pins, so that the routes leave the spine as the pins stand. The west
# half is left to the event link, which enters it at the channel: with
# columns across the whole spine, the route stopped after its second pass
# with DRT-1231 at a dispatch register on the spine's west edge
# (u_dispatch.in_data[10], top-16). The free buffers
# become the repeaters, the strongest first, and only a chain with too
# few of them gets new BUFx4f. The rest are removed.
set repeater_count 2
set new_master [$db findMaster BUFx4f_ASAP7_75t_R]
set north_macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"
      && ($north_macro eq "" || [[$inst getBBox] yMin] > [[$north_macro getBBox] yMin])} {
    set north_macro $inst
  }
}
set column_top [expr {[[$north_macro getBBox] yMin] - [dbu 2.0] - [$new_master getHeight]}]
set moved_buffers {}
set added_buffers {}
set removed_buffers {}
set lane 0
set column_x0 [expr {($spine_x0 + $spine_x1) / 2}]
set slot_first [tcl::mathfunc::min {*}$slots]
set slot_span [expr {[tcl::mathfunc::max {*}$slots] - $slot_first}]
foreach bterm $egress slot $slots {
  set name [$bterm getName]
  if {![dict exists $chains $name]} {
    continue
  }
  lassign [dict get $chains $name] start kept free
  set start_y [lindex [iterm_centre $start] 1]
  set column [expr {round($column_x0 + double($slot - $slot_first) / $slot_span * ($spine_x1 - $column_x0 - [$new_master getWidth]))}]

  # Repeaters: free buffers by width, then new ones
  set free [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $free]
  set repeaters [lrange $free 0 [expr {$repeater_count - 1}]]
  foreach buffer [lrange $free $repeater_count end] {
    lappend removed_buffers $buffer
  }
  for {set index [llength $repeaters]} {$index < $repeater_count} {incr index} {
    set buffer [odb::dbInst_create $block $new_master "egress_north${lane}_$index"]
    lappend repeaters $buffer
    lappend added_buffers $buffer
  }
  set index 1
  foreach buffer $repeaters {
    set master [$buffer getMaster]
    set y [expr {round($start_y + max(0, $column_top - $start_y) * double($index) / $repeater_count)}]
    $buffer setLocation [expr {min($column, $spine_x1 - [$master getWidth])}] [expr {min($y, $column_top)}]
    $buffer setPlacementStatus PLACED
    if {$buffer ni $added_buffers} {
      lappend moved_buffers $buffer
    }
    incr index
  }

  # The free buffers come out of the chain, and the repeaters go in from
  # the start's net to the port's net
  set start_net [$start getNet]
  set port_net [$bterm getNet]
  foreach buffer $free {
    foreach pin {A Y} {
      set net [[$buffer findITerm $pin] getNet]
      [$buffer findITerm $pin] disconnect
      if {$net ne "NULL" && $net ne $start_net && $net ne $port_net
          && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set net $start_net
  set index 0
  foreach buffer $repeaters {
    [$buffer findITerm A] connect $net
    if {$index == [llength $repeaters] - 1} {
      set net $port_net
    } else {
      set net [odb::dbNet_create $block "egress_north${lane}_net$index"]
    }
    [$buffer findITerm Y] connect $net
    incr index
  }
  incr lane
}
foreach buffer $removed_buffers {
  odb::dbInst_destroy $buffer
}
puts [format "Egress chains: %d rebuilt, %d buffers moved, %d added, %d removed" \
  $lane [llength $moved_buffers] [llength $added_buffers] [llength $removed_buffers]]

# The egress paths on placement's wire estimate, to 20 ps: their wires are
# all new, and the estimate ran that much short of the extracted routes
# in the base's stages
estimate_parasitics -placement
read_eco_constraints
sta::redirect_file_append $reports
report_eco_slack "Egress chains rebuilt, placement estimate"
sta::redirect_file_end
repair_eco_paths 20.0 1 {egress}

## Changes against the base

proc count_changes {} {
  global block base_cells
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $base_cells $name]} {
      if {[[$inst getMaster] getType] eq "CORE" && ![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
        dict incr counts added
      }
      continue
    }
    dict set seen $name 1
    lassign [dict get $base_cells $name] base_master base_location
    if {$master ne $base_master} {
      dict incr counts resized
    } elseif {[$inst getLocation] ne $base_location} {
      dict incr counts moved
    }
  }
  dict set counts removed [expr {[dict size $base_cells] - [dict size $seen]}]
  return $counts
}

proc report_changes {title} {
  global base_cells changes_report
  set counts [count_changes]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set limit [expr {int(floor(0.03 * [dict size $base_cells]))}]
  set file [open $changes_report a]
  puts $file [format "%s: %d added, %d removed, %d resized, %d moved, %d in all of %d top cells (%.2f%%, at most %d)" \
    $title {*}[dict values $counts] $total [dict size $base_cells] [expr {100.0 * $total / [dict size $base_cells]}] $limit]
  close $file
  puts [exec tail -1 $changes_report]
  return [expr {$total <= $limit}]
}

if {![report_changes "Before routing"]} {
  error "the revision changes more than 3% of the top's cells"
}

## Legal placement of the new, moved and sized cells alone

set free_cells [concat $moved_buffers $added_buffers [lmap name [dict keys $sized_cells] {$block findInst $name}]]
set free_names {}
foreach inst $free_cells {
  dict set free_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $free_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held_places {}
foreach inst $locked {
  dict set held_places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $held_places [$inst getName]]} {
    error "legalisation moved [$inst getName]"
  }
  $inst setPlacementStatus PLACED
}
global_connect

## Routing of the touched nets

# Their wires come out, and so do those of every cell beside a new or
# moved cell (in its row or the rows above and below, within 1 um): an
# ECO route without them stopped with DRT-1231 at a register's pin beside
# a new buffer (the hold stage, top-15). Clock nets keep their wires.
proc destroy_wire {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set margin [dbu 1.0]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set areas {}
foreach inst $free_cells {
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $row_height}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $row_height}]]
}
set neighbours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $free_names [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend neighbours $inst
      break
    }
  }
}
set cut 0
foreach inst [concat $free_cells $neighbours] {
  foreach iterm [$inst getITerms] {
    incr cut [destroy_wire [$iterm getNet]]
  }
}
foreach bterm $egress {
  incr cut [destroy_wire [$bterm getNet]]
}
puts "Wires of $cut nets taken out, on [llength $free_cells] new, moved or sized cells and [llength $neighbours] cells beside them"
set congestion $out_dir/5_route_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose

# ECO_STOP=global ends a trial run here, with the global route's estimate
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global"} {
  estimate_parasitics -global_routing
  read_eco_constraints
  sta::redirect_file_append $reports
  report_eco_slack "Trial: after the incremental global route, its estimate"
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  write_db $out_dir/5_eco_trial.odb
  puts [exec cat $reports]
  exit
}

# Detailed route on M2 to M7, twelve passes as in the base's stages.
# DROUTE_END_ITER sets another cap for a trial run only.
set_routing_layers -signal $routing_layers -clock M4-M7
set end_iter 12
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iter $::env(DROUTE_END_ITER)
}
if {![info exists ::env(THREADS)] || $::env(THREADS) eq ""} {
  set_thread_count 12
}
# The router finds access points only for the pins of the nets it has to
# route, so a later pass that rips up a kept net can stop with DRT-1231 at
# one of its pins. On top-16 that was u_dispatch.in_data[10]/D after pass
# 1, a register that the revision left as it was. Such a cell's nets lose
# their wires and the route starts again, up to twice.
set here [pwd]
cd $out_dir
set drt_log $out_dir/5_route_drt.log
for {set attempt 1} {1} {incr attempt} {
  utl::teeFileBegin $drt_log
  set failed [catch {detailed_route \
    -output_drc $out_dir/5_route_drc.rpt \
    -output_maze $out_dir/5_route_maze.log \
    -verbose 1 -drc_report_iter_step 4 -droute_end_iter $end_iter} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set file [open $drt_log]
  set text [read $file]
  close $file
  if {$attempt == 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> inst_name]} {
    error $message
  }
  set cut_again 0
  foreach iterm [[$block findInst $inst_name] getITerms] {
    incr cut_again [destroy_wire [$iterm getNet]]
  }
  puts "Detailed route attempt $attempt stopped at $inst_name without an access point; wires of its $cut_again nets taken out"
}
cd $here
if {![info exists ::env(THREADS)] || $::env(THREADS) eq ""} {
  set_thread_count 8
}
set violations 0
if {[file exists $out_dir/5_route_drc.rpt]} {
  set drc [open $out_dir/5_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
write_db $out_dir/5_route.odb

## Timing on the routed revision

# Extracted parasitics, in a session of their own (see flow/eco.tcl)
set spef $out_dir/5_route.spef
file delete -force $spef
exec env INPUT=$out_dir/5_route.odb SPEF=$spef openroad -exit -no_splash -threads 8 \
  -log $out_dir/5_route_extract.log flow/extract.tcl > /dev/null 2>@1
if {![file exists $spef]} {
  error "extraction wrote no SPEF"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_eco_constraints
sta::redirect_file_append $reports
puts "Detailed route DRC violations: $violations"
report_eco_slack "Routed, extracted"
sta::redirect_file_end

# What is still short goes to SLVT, which needs no new wires
repair_eco_paths 2.0 0 {egress credit event}

# Hold: a swapped cell on a path under 2 ps of hold slack at the fast
# corner goes back to RVT, if the endpoint's hold slack grows and the
# revision's paths keep their setup slack (or 0, if that is lower)
proc eco_setup_floor {} {
  global egress_outputs event_inputs credit_outputs
  set worst 0.0
  foreach args [list [list -to [get_ports $egress_outputs]] [list -to [get_ports $credit_outputs]] \
      [list -from [get_ports $event_inputs]]] {
    foreach path [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set setup_floor [eco_setup_floor]
set short {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 2.0] {
  lappend short [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
}
set reverted 0
foreach item $short {
  lassign $item endpoint_name names
  set endpoint [get_pins -quiet $endpoint_name]
  if {$endpoint eq ""} {
    set endpoint [get_ports $endpoint_name]
  }
  foreach name $names {
    if {![dict exists $swapped_cells $name]} {
      continue
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set before [get_property $endpoint slack_min]
    $inst swapMaster [other_flavour [$master getName] SL R]
    if {[get_property $endpoint slack_min] > $before && [eco_setup_floor] >= min(0.0, $setup_floor)} {
      dict unset swapped_cells $name
      incr reverted
    } else {
      $inst swapMaster $master
    }
  }
}
puts "Hold: [llength $short] endpoints under 2 ps at the fast corner, $reverted cells back to RVT"

## Final database

# Fill as the finish stage places it, then supplies for the new cells
set fillers {}
foreach vt {R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_spine

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v

# Extraction after the database is written (see flow/top_finish.tcl)
set spef $out_dir/6_final.spef
file delete -force $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "extraction wrote no SPEF"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_eco_constraints

sta::redirect_file_append $reports
report_eco_slack "Final, extracted"
foreach corner {slow fast} {
  puts "Worst setup and hold endpoints, corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1 -digits 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1 -digits 1 -format end
}
report_checks -path_delay max -corner slow -to [get_ports $egress_outputs] -fields {slew cap} -digits 1
report_balance $::env(SLICE_VIEWS)/rtb_slice_ss.lib
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end

set within [report_changes "Final"]
puts [exec cat $reports]
if {!$within} {
  error "the revision changes more than 3% of the top's cells"
}
