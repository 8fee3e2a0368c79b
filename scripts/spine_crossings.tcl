# Vertical demand in the top's spine, from a placed top database.
#
#   openroad -exit -no_splash scripts/spine_crossings.tcl  (with env INPUT
#   = the database, REPORT = the output file)
#
# A net lies in the spine when all its pins lie within 3 um of the spine's
# x range (the gap between the west and east slices). For each height of
# the spine, in 2 um steps through the hub, the report counts the nets
# whose pins lie both above and below it: each needs at least one vertical
# wire there, on M3, M5 or M7. At the two channel edges the nets are then
# grouped by the register, port or slice pin that drives them and the one
# that they reach, tracing through up to six gates either way (bit indices
# and numbers folded). This is a report for the floorplan, not a check.

if {![info exists ::env(INPUT)] || ![info exists ::env(REPORT)]} {
  error "spine_crossings.tcl needs INPUT and REPORT"
}
read_db $::env(INPUT)
set block [ord::get_db_block]

# The spine is the gap between the slice instances; the channel is the gap
# between the north and south slices.
set xs {}; set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rtb_slice"} {
    set b [$inst getBBox]
    lappend xs [list [$b xMin] [$b xMax]]
    lappend ys [list [$b yMin] [$b yMax]]
  }
}
if {[llength $xs] != 4} { error "expected four slice instances, found [llength $xs]" }
set west_edge [tcl::mathfunc::min {*}[lmap x $xs {lindex $x 1}]]
set east_edge [tcl::mathfunc::max {*}[lmap x $xs {lindex $x 0}]]
set south_top [tcl::mathfunc::min {*}[lmap y $ys {lindex $y 1}]]
set north_bottom [tcl::mathfunc::max {*}[lmap y $ys {lindex $y 0}]]
set margin [ord::microns_to_dbu 3.0]

proc pin_y {it} {
  set inst [$it getInst]
  if {[[$inst getMaster] isBlock]} { return [[$it getBBox] yMin] }
  set b [$inst getBBox]
  return [expr {([$b yMin] + [$b yMax]) / 2}]
}
proc pin_x {it} {
  set inst [$it getInst]
  if {[[$inst getMaster] isBlock]} { return [[$it getBBox] xMin] }
  set b [$inst getBBox]
  return [expr {([$b xMin] + [$b xMax]) / 2}]
}
proc is_end {inst} {
  set m [$inst getMaster]
  if {[$m isBlock]} { return 1 }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$m getName]]
}
proc trace {net depth dir} {
  set found {}
  foreach bt [$net getBTerms] {
    if {($dir eq "back" && [$bt getIoType] eq "INPUT") || ($dir eq "fwd" && [$bt getIoType] eq "OUTPUT")} {
      lappend found "port:[$bt getName]"
    }
  }
  foreach it [$net getITerms] {
    if {$dir eq "back" ? ![$it isOutputSignal] : ![$it isInputSignal]} continue
    set inst [$it getInst]
    if {[is_end $inst] || $depth == 0} {
      lappend found "[$inst getName]/[[$it getMTerm] getName]"
      continue
    }
    foreach j [$inst getITerms] {
      if {($dir eq "back" ? [$j isInputSignal] : [$j isOutputSignal]) && [$j getNet] ne "NULL"} {
        lappend found {*}[trace [$j getNet] [expr {$depth - 1}] $dir]
      }
    }
  }
  return [lsort -unique $found]
}
proc fold {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
  regsub -all {\$_[A-Z0-9_]+_} $name {} name
  regsub -all {[0-9]+} $name {#} name
  return $name
}

set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set px {}; set py {}
  foreach it [$net getITerms] { lappend px [pin_x $it]; lappend py [pin_y $it] }
  foreach bt [$net getBTerms] {
    set b [$bt getBBox]; lappend px [$b xMin]; lappend py [$b yMin]
  }
  if {[llength $px] < 2} continue
  if {[tcl::mathfunc::min {*}$px] < $west_edge - $margin || [tcl::mathfunc::max {*}$px] > $east_edge + $margin} continue
  lappend spans [list $net [tcl::mathfunc::min {*}$py] [tcl::mathfunc::max {*}$py]]
}

set rpt [open $::env(REPORT) w]
puts $rpt "# Spine crossings of [file tail $::env(INPUT)]: spine x [ord::dbu_to_microns $west_edge] to [ord::dbu_to_microns $east_edge] um, channel y [ord::dbu_to_microns $south_top] to [ord::dbu_to_microns $north_bottom] um"
puts $rpt "# nets in the spine: [llength $spans]"
puts $rpt "# y_um  nets_crossing"
set step [ord::microns_to_dbu 2.0]
set from [expr {$south_top - [ord::microns_to_dbu 30.0]}]
set to [expr {$north_bottom + [ord::microns_to_dbu 30.0]}]
set from [expr {$from - $from % $step}]
for {set y $from} {$y <= $to} {incr y $step} {
  set n 0
  foreach s $spans { if {[lindex $s 1] < $y && $y < [lindex $s 2]} { incr n } }
  puts $rpt [format "%6.1f  %d" [ord::dbu_to_microns $y] $n]
}
foreach {edge y} [list "south channel edge" $south_top "north channel edge" $north_bottom] {
  array unset groups
  set n 0
  foreach s $spans {
    if {!([lindex $s 1] < $y && $y < [lindex $s 2])} continue
    incr n
    set net [lindex $s 0]
    set from_end [lindex [trace $net 6 back] 0]
    set to_end [lindex [trace $net 6 fwd] 0]
    set key "[fold $from_end] -> [fold $to_end]"
    if {[info exists groups($key)]} { incr groups($key) } else { set groups($key) 1 }
  }
  puts $rpt "# $edge, y [ord::dbu_to_microns $y] um: $n nets, by source and sink"
  set rows {}
  foreach key [array names groups] { lappend rows [list $groups($key) $key] }
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts $rpt [format "%5d  %s" {*}$row]
  }
}
close $rpt
puts "spine crossings written to $::env(REPORT)"
