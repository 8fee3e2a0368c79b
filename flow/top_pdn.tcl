# Top power grid: the spine's rails and straps, M7 straps over the whole
# die down to the slices' M6 straps, and an M8 and M9 mesh for the bumps
# Environment: INPUT (floorplan database), OUT_DIR

set ::env(LEVEL) rtb_top
source flow/common.tcl
load_design $::env(INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps: VDD at 2.0 um and VSS 2.7 um after it, in each 10.8 um
set m7_offset 2.0
set m7_spacing [expr {10.8 / 4 - 0.544}]
set m6_m7_cut_pitch {0.34 0.08}

# Standard cell rails and straps, as in the slices, then M7 to M9. The M7
# straps cross every slice. M8 and M9 carry no signals (M7 is the top's
# highest routing layer), so each net's straps there repeat every 6.25 um,
# half of each layer. With them every 25 um and the M7 straps every
# 10.8 um, top-5's sign-off drop was 2.78% (limit 2%), most of it where
# each slice's current leaves the top's grid, through the M7 straps and M6
# vias over the slice's middle. At 12.5 um (top-7 to top-10) and fed at
# the bumps, a quarter of the M8 and M9 resistance took top-10's worst
# drop from 16.6 to 10.1 mV in a trial analysis.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The first M5 straps stand 2.7 um inside the west edge. At 0.3 um, as in
# the slices, VDD and VSS ran under the ends of the band and channel pins
# (M4, 0.4 um long), and top-11's router left 813 violations there, 280 of
# them with a supply net.
#
# Each strap's centre lies on an M3 track (9 nm past a multiple of 36 nm),
# VSS at 2.709 um and VDD 216 nm further. The M2 to M3 vias under a strap
# are three cuts wide (90 nm of M3), and only when centred on a track do
# they leave the 18 nm that M3 needs to the wires two tracks away. With
# VSS at 2.7 um and 72 nm between the straps, VDD's landings stood 15 nm
# from the next track, and top-16's router left two wires there (x 143.344
# um).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 -offset 2.709

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_spacing -pitch 10.8 -offset $m7_offset
# The M8 straps' offset keeps each slice's north and south edges at least
# 0.48 um from the nearest strap edge. At 5.0 um a VDD strap ended 11 nm
# past the north slices' south edge (190.704 um), and the slices' grid
# cut a single row of M7 to M8 vias into that sliver, half outside the
# strap: top-12's deck found 56 V7.AUX.1 markers there.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 5.473
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the stock via arrays break the cut rules, so these connections
# get their own cut pitch: V6 cuts need 45 nm between them (the stock array
# leaves 34 nm), and V8 arrays need a 114 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 straps meet the M7 straps that cross them. Over the
# slices each net's M7 straps repeat every 5.4 um, VDD and VSS alternating
# every 2.7 um in line with the core grid's, which keeps 10.8 um in the
# spine, bands and channels, since the spine's M7 tracks carry the hub's
# crossings. A macro grid replaces the core grid's straps over its
# instances and draws its own from each instance's west edge, so the west
# and east slices each get their own offset.
foreach {side names} [list west {u_slice0 u_slice2} east {u_slice1 u_slice3}] {
  set edge [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $names 0]] getBBox] xMin]]
  set offset [expr {$m7_offset - $edge}]
  set offset [expr {$offset - 5.4 * floor($offset / 5.4)}]
  define_pdn_grid -name slices_$side -macro -instances $names -voltage_domains CORE
  add_pdn_stripe -grid slices_$side -layer M7 -width 0.544 -spacing $m7_spacing -pitch 5.4 -offset $offset
  add_pdn_connect -grid slices_$side -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid slices_$side -layers {M7 M8}
  puts [format "Slices %s: M7 straps from %.3f um past their west edge (%.3f um)" $side $offset $edge]
}

# Timer wheel macros: their M4 supply pins meet the M5 straps
define_pdn_grid -name rams -macro -cells fakeram7_256x32 \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# The M6 straps in the bands and the channel end 1.6 um inside the west
# and east edges, past the edge pins (0.4 um long) and short of the
# first vias onto them (1.728 um from the west edge, 2.156 um from the
# east). Drawn to the edges, they ran beside the M6 pins there: top-13's
# router left 41 spacing markers and 12 shorts between VDD or VSS and the
# west and east edge pins on M6, which no routing could clear.
set die [[ord::get_db_block] getDieArea]
set m6_west [ord::microns_to_dbu 1.6]
set m6_east [expr {[$die xMax] - [ord::microns_to_dbu 1.6]}]
set trimmed 0
set trimmed_ends 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      if {[$box xMin] >= $m6_west && [$box xMax] <= $m6_east} {
        continue
      }
      incr trimmed_ends [expr {([$box xMin] < $m6_west) + ([$box xMax] > $m6_east)}]
      odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], $m6_west)}] [$box yMin] \
        [expr {min([$box xMax], $m6_east)}] [$box yMax] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
puts "M6 straps trimmed at the west and east edges: $trimmed ($trimmed_ends ends)"
if {$trimmed == 0} {
  error "no M6 strap reached the west or east edge"
}
# The grid generator also drew a supply pin shape where each strap met
# the edge (32 nm by the strap's width, on M6). Left behind by the trim,
# in top-14 they stood cut off from the grid (sign-off's grid check: 20
# for each net) and beside the edge's signal pins, where the router left
# 120 end-of-line keep-out markers. They go too; the supply pins are the
# M9 straps'.
set removed 0
foreach net_name {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6" && ([$box xMax] <= $m6_west || [$box xMin] >= $m6_east)} {
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Supply pin shapes removed at the trimmed straps' ends: $removed"
if {$removed != $trimmed_ends} {
  error "$trimmed_ends strap ends trimmed but $removed pin shapes removed there"
}

write_db $out_dir/2_pdn.odb

# Bump points for the drop analysis. Each net's M9 straps stand 6.25 um
# apart, so every eighth strap carries a column of bumps at a 50 um pitch,
# VSS's columns 25 um from VDD's and its rows 25 um from VDD's. A bump is a
# 16 um pad over its net's straps, so it feeds its net at every crossing of
# that net's M9 and M8 straps under the pad. Each bump's row is moved to
# the midpoint between two of its net's M8 straps, which puts the same
# crossings under every pad of either net. In top-10 each bump was one
# point at its row's height, which for VSS lay on a VDD M8 strap, 5.5 um
# from the nearest VSS crossing, so each VSS bump's current ran along M9
# alone to one via array and VSS dropped 4.44% against VDD's 2.37%.
set block [ord::get_db_block]
set bump_pitch 50.0
set pad_half 8.0
set file [open $out_dir/2_pdn_bumps.txt w]
puts $file "# net layer x_um y_um: M8 and M9 crossings under 16 um pads at a $bump_pitch um bump pitch"
set strap_step 8
foreach net_name {VDD VSS} first_row {25.0 50.0} first_column {0 4} {
  set straps {M8 {} M9 {}}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} {
        continue
      }
      if {$layer eq "M9"} {
        set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set from [ord::dbu_to_microns [$box yMin]]
        set to [ord::dbu_to_microns [$box yMax]]
      } else {
        set centre [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set from [ord::dbu_to_microns [$box xMin]]
        set to [ord::dbu_to_microns [$box xMax]]
      }
      dict lappend straps $layer [list $centre $from $to]
    }
  }
  set columns [lsort -real -index 0 [dict get $straps M9]]
  set rows [lsort -real -index 0 [dict get $straps M8]]
  set row_centres [lsort -real -unique [lmap row $rows {lindex $row 0}]]
  puts [format "%s M9 straps at x = %s um" $net_name [join [lmap strap $columns {format %.3f [lindex $strap 0]}] ", "]]
  set bumps 0
  set points 0
  for {set column $first_column} {$column < [llength $columns]} {incr column $strap_step} {
    lassign [lindex $columns $column] bump_x y0 y1
    for {set row_y $first_row} {$row_y < $y1} {set row_y [expr {$row_y + $bump_pitch}]} {
      set bump_y ""
      foreach low [lrange $row_centres 0 end-1] high [lrange $row_centres 1 end] {
        if {$low <= $row_y && $high > $row_y} {
          set bump_y [expr {($low + $high) / 2}]
        }
      }
      if {$bump_y eq "" || $bump_y <= $y0} {
        continue
      }
      set found 0
      foreach strap $columns {
        lassign $strap x x_from x_to
        if {abs($x - $bump_x) > $pad_half} {
          continue
        }
        foreach row $rows {
          lassign $row y row_from row_to
          if {abs($y - $bump_y) <= $pad_half && $x >= $row_from && $x <= $row_to && $y >= $x_from && $y <= $x_to} {
            puts $file [format "%s M9 %.3f %.3f" $net_name $x $y]
            incr found
          }
        }
      }
      if {$found == 0} {
        error [format "no %s M8 and M9 crossing under the bump at (%.3f, %.3f)" $net_name $bump_x $bump_y]
      }
      incr bumps
      incr points $found
    }
  }
  puts "$net_name: $bumps bumps, $points crossings under their pads"
}
close $file
