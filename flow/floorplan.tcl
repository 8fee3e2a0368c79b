# Floorplan: outline, macros, pins and taps

source flow/common.tcl
load_design $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Outline
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height core_margin $core_margin $row_height] {
  set steps [expr {round($value / $step)}]
  if {abs($steps * $step - $value) > 0.0005} {
    error "$name $value um is not a multiple of $step um"
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Starting utilization, before taps
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set macro_area [expr {$macro_area / double($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Starting utilization: (%.1f + %.1f) / %.1f um2 = %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# Macros with their M4 pins on track. The pins sit on the M4 track pitch in
# the macro's own frame, so its origin must be a multiple of that pitch.
# Neither edge may lie on a row boundary: a macro whose bottom sat on one
# took the M2 rail there 9 nm into its M2 obstruction along its whole width
# (7 VSS shorts at sign-off in slice-10b). Each edge keeps 27 nm from a
# rail's centre line, its half width and the M2 spacing.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [ord::dbu_to_microns [$m4 getPitchY]]
set rail_clearance 27
proc clear_of_rails {edge} {
  global row_height rail_clearance
  set row [expr {round(1000 * $row_height)}]
  set offset [expr {$edge % $row}]
  expr {$offset >= $rail_clearance && $row - $offset >= $rail_clearance}
}
proc snap_row {y height} {
  global core_margin core_height m4_pitch
  set pitch [expr {round(1000 * $m4_pitch)}]
  set margin [expr {round(1000 * $core_margin)}]
  set size [expr {round(1000 * $height)}]
  set steps [expr {round(1000 * ($core_margin + $y)) / $pitch}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$steps - $step}] [expr {$steps + $step}]] {
      set origin [expr {$candidate * $pitch}]
      set bottom [expr {$origin - $margin}]
      set top [expr {$bottom + $size}]
      if {$bottom >= 0 && $top <= round(1000 * $core_height) \
          && [clear_of_rails $bottom] && [clear_of_rails $top]} {
        return [expr {$origin / 1000.0}]
      }
    }
  }
  error "no place near $y um puts M4 pins on track inside the core, clear of the rails"
}

foreach slot $macro_slots {
  lassign $slot master_name index x y orient
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend copies [list [$inst getName] $inst]
    }
  }
  set copies [lsort -index 0 $copies]
  if {$index >= [llength $copies]} {
    puts "Note: no copy $index of $master_name in the netlist, its slot stays empty"
    continue
  }
  set inst [lindex $copies $index 1]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set sites [expr {round($x / $site_width)}]
  if {$sites * $site_width + $width > $core_width + 0.0005} {
    incr sites -1
  }
  set x [expr {$core_margin + $sites * $site_width}]
  set master [$inst getMaster]
  set y [snap_row $y [ord::dbu_to_microns [$master getHeight]]]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-40s %-18s %8.3f %8.3f %s" [$inst getName] $master_name $x $y $orient]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no slot in the floorplan settings"
  }
}

# Pins by edge; the intervals count from the core's corner
foreach group $pin_groups {
  lassign $group edge start end patterns
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set start [expr {$core_margin + $start}]
  set end [expr {$core_margin + $end}]
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end
}
# Four tracks between pins. Left free, the placer packed 335 of the 341
# die-side pins into 34 um of the north edge, next to the ingress logic,
# and global routing overflowed M5 in the gcells along it.
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# One tie cell for each constant load, beside it
foreach {cell port} [concat $kit_tie_low $kit_tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Taps and end caps, with the rows cut under the macros
tapcell -distance $tap_distance \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell \
  -halo_width_x 0 \
  -halo_width_y 0

# Halos. A soft blockage keeps global placement out of a ring round each
# macro but lets later repair put buffers there, which leaves room for the
# hold buffers that the macros' inputs need.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -soft -region [list \
      [expr {max([um [$box xMin]] - $macro_halo, $core_margin)}] \
      [expr {max([um [$box yMin]] - $macro_halo, $core_margin)}] \
      [expr {min([um [$box xMax]] + $macro_halo, $core_margin + $core_width)}] \
      [expr {min([um [$box yMax]] + $macro_halo, $core_margin + $core_height)}]]
  }
}

write_db $out_dir/2_floorplan.odb
