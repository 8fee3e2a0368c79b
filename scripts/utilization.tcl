# Starting and final utilization of one level, by the plan's definition
# Environment: LEVEL (rtb_slice or rtb_top), SYNTH (default
# build/LEVEL/1_synth.v), ODB (default build/LEVEL/6_final.odb)

set target_pct 53.0
set tolerance_pct 1.0
set failures 0

proc result {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {rtb_slice rtb_top}} {
  give_up "LEVEL must be rtb_slice or rtb_top"
}
set level $::env(LEVEL)
set synth_netlist [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "build/$level/1_synth.v"}]
set final_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/6_final.odb"}]
foreach file [list $synth_netlist $final_db] {
  if {![file isfile $file]} {
    give_up "$level: input $file is missing"
  }
}

read_db $final_db
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  give_up "$final_db does not hold $level"
}
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Placeable area. A slice's is its core. The top's is the spine between the
# bands: from the west slices' east edge to the east slices' west edge, and
# from the lowest slice edge to the highest.
if {$level eq "rtb_slice"} {
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set region "core"
} else {
  set slices {}
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      give_up "$final_db has no $name"
    }
    lappend slices [$inst getBBox]
  }
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set x0 [$die xMin]
  set x1 [$die xMax]
  set y0 [$die yMax]
  set y1 [$die yMin]
  foreach box $slices {
    if {[$box xMax] <= $middle} {
      set x0 [expr {max($x0, [$box xMax])}]
    } elseif {[$box xMin] >= $middle} {
      set x1 [expr {min($x1, [$box xMin])}]
    } else {
      give_up "a slice straddles the die's middle"
    }
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 <= $x0 || $y1 <= $y0} {
    give_up "no spine between the slices"
  }
  set region "spine"
}
set width_um [expr {double($x1 - $x0) / $dbu}]
set height_um [expr {double($y1 - $y0) / $dbu}]
set placeable [expr {$width_um * $height_um}]
puts [format "     %s %s: %.3f x %.3f um = %.1f um2" $level $region $width_um $height_um $placeable]

# Synthesis netlist: every instance's master by statement. The slices are
# the top's hardened blocks, not its own area.
set file [open $synth_netlist]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text "" text
regsub -all {//[^\n]*} $text "" text
set modules [regexp -all -inline {(?:^|\n)\s*module\s+([A-Za-z_]\w*)} $text]
set own_module 0
foreach {match name} $modules {
  if {[string trim $name "("] eq $level} {
    incr own_module
  }
}
if {$own_module != 1} {
  give_up "$synth_netlist does not hold exactly one module $level"
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unknown {}
set inside 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^module\s} $statement]} {
    set inside 1
    continue
  }
  if {[regexp {^endmodule} $statement]} {
    set inside 0
    set statement [string trim [string range $statement 9 end]]
    if {[regexp {^module\s} $statement]} {
      set inside 1
    }
    continue
  }
  if {!$inside || $statement eq "" || [regexp {^(input|output|inout|wire|reg|assign|supply[01])\M} $statement]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\(} $statement -> master_name instance]} {
    give_up "$synth_netlist: statement not understood: [string range $statement 0 100]"
  }
  if {$master_name eq "rtb_slice"} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    dict incr unknown $master_name
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
  }
}
if {[dict size $unknown]} {
  give_up "$synth_netlist uses masters without a LEF view: [dict keys $unknown]"
}
if {$cells == 0} {
  give_up "$synth_netlist has no standard cells"
}
puts [format "     synthesis: %d cells %.2f um2, %d macros %.2f um2" $cells $cell_area $macros $macro_area]

set starting [expr {100.0 * ($cell_area + $macro_area) / $placeable}]
result [expr {abs($starting - $target_pct) <= $tolerance_pct}] \
  [format "%s starting utilization %.2f%% ((%.2f + %.2f) / %.1f um2, target %.0f%% +/- %.0f point)" \
    $level $starting $cell_area $macro_area $placeable $target_pct $tolerance_pct]

# Final utilization: every standard cell of the level but fill and decap
# (taps included), plus its own macros, over the same area. Cells placed
# outside that area, such as the top's repeaters in the bands, still count.
set final_cells 0
set final_area 0.0
set outside_area 0.0
set final_macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rtb_slice"} {
    continue
  }
  if {[$master isBlock]} {
    set final_macro_area [expr {$final_macro_area + [area_um2 $master]}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr final_cells
  set area [area_um2 $master]
  set final_area [expr {$final_area + $area}]
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    set outside_area [expr {$outside_area + $area}]
  }
}
set final [expr {100.0 * ($final_area + $final_macro_area) / $placeable}]
puts [format "     %s final utilization %.2f%% ((%.2f + %.2f) / %.1f um2, %d cells, %.2f um2 of them outside the %s; no bar)" \
  $level $final $final_area $final_macro_area $placeable $final_cells $outside_area $region]

if {$failures} {
  exit 1
}
exit 0
