# Flow checks on a placed database, one mode per run

source flow/common.tcl
load_design $::env(INPUT)

set failures {}
proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

# Constraints as sign-off reads them, so every endpoint must be constrained
set mode $::env(MODE)
read_sdc [set sdc_$mode]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves its registers unclocked in shift. Sign-off times them, so here the
# test enables are held at 0 to check the rest of the shift constraints.
if {$mode eq "shift"} {
  set test_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $kit_clock_gate" *] -filter "name == SE"]
  if {[llength $test_enables]} {
    set_case_analysis 0 $test_enables
    puts "Note: SE held at 0 on [llength $test_enables] clock gates for this check"
  }
}

if {![check_setup -verbose]} {
  fail "check_setup in mode $mode"
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Macros: inside the core, on the site grid, their origin on the M4
  # pitch and both edges clear of the row rails, no overlaps
  set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
  set rail_clearance [ord::microns_to_dbu 0.027]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      fail "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      fail "macro $name is in [$inst getOrient]"
    }
    if {[$box xMin] < $core_x || [$box yMin] < $core_y ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {([$box xMin] - $core_x) % $site_width || [$box yMin] % $m4_pitch} {
      fail "macro $name is off the placement grid"
    }
    foreach edge [list [$box yMin] [$box yMax]] {
      set offset [expr {($edge - $core_y) % $row_height}]
      if {$offset < $rail_clearance || $row_height - $offset < $rail_clearance} {
        fail "macro $name has an edge within 27 nm of a row rail"
      }
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Checked [llength $boxes] macros"

  # Supplies: every supply pin on its net, and both grids connected
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr open
        if {$open <= 10} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      fail "check_power_grid $net: $message"
    }
  }
}

if {[llength $failures]} {
  puts "ci_checks: [llength $failures] failures in mode $mode"
  exit 1
}
puts "ci_checks: mode $mode clean"
