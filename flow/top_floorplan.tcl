# Top floorplan: four hardened slices around the spine, the timer wheel
# macros, blockages, pins, rows and taps
# Environment: INPUT (top netlist), SLICE_LEF (slice abstract), OUT_DIR

set ::env(LEVEL) rtb_top
source flow/common.tcl

read_lef $kit_tech_lef
read_lef [kit_std_lef R]
# SLVT for the clock tree's buffers and gates
read_lef [kit_std_lef SL]
foreach lef $kit_macro_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_verilog $::env(INPUT)
link_design rtb_top

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster $kit_tap_cell] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set slice_master [$db findMaster rtb_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set ram_master [$db findMaster fakeram7_256x32]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]

# Spine width. At the first synthesis the top's cells took 2,176.53 um2,
# and the two fakeram7_256x32 add 2 x 8.36 x 42 = 702.24 um2, so at 53% the
# spine needs 5,431.6 um2. The spine runs from band to band, two slices and
# the channel high: with the 160.65 um slice and a channel of at most 10 um,
# 2 x 160.65 + 10 = 331.3 um. That gives 5,431.6 / 331.3 = 16.395 um, rounded up to 304 sites
# (16.416 um, 52.9%), the first width at which the east slices' M5 pins land
# on track. The script repeats this with the slice outline it reads.
set synth_cell_area 2176.53
set target_utilization 0.53
set band_min 20.0
set channel_max 10.0

# Pins on track: a track's centre line must run through the pin. The miss
# is the distance from the pin's centre to the nearest track, in nm.
proc track_miss {layer coordinate} {
  global block
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set offset [expr {($coordinate - $origin) % $step}]
  return [expr {min($offset, $step - $offset)}]
}

# Worst and total miss of an instance's signal pins as placed, and the
# worst on M4
proc pin_miss {inst} {
  set worst 0
  set total 0
  set worst_m4 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set miss [track_miss [$layer getName] $centre]
    set worst [expr {max($worst, $miss)}]
    incr total $miss
    if {[$layer getName] eq "M4"} {
      set worst_m4 [expr {max($worst_m4, $miss)}]
    }
  }
  return [list $worst $total $worst_m4]
}

# The lowest origin at or above a start that puts an instance's pins best
# on track, searched over one period of the M4 and M6 tracks (192 nm). A
# slice mirrored top to bottom must keep its M4 pins exactly on track and
# leave the miss to the taller M6 pins. With its M4 pins 4 nm or 1 nm off,
# the router found no access to the clock pin of either south slice
# (DRT-0073).
proc first_on_track {inst x start orient} {
  $inst setOrient $orient
  set best {}
  for {set step 0} {$step < 192} {incr step} {
    set y [expr {[dbu $start] + $step}]
    $inst setLocation [dbu $x] $y
    lassign [pin_miss $inst] worst total worst_m4
    set score [expr {$worst + 1000 * $worst_m4}]
    if {$best eq "" || $score < [lindex $best 1] || ($score == [lindex $best 1] && $total < [lindex $best 2])} {
      set best [list $y $score $total]
    }
  }
  return [um [lindex $best 0]]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtb_slice"} {
    dict set slices [$inst getName] $inst
  }
}
if {[lsort [dict keys $slices]] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "expected u_slice0 to u_slice3, found [dict keys $slices]"
}

# Outline. A provisional die gives the track grid for the searches below,
# and the final one replaces it.
set die_width [expr {2 * $slice_width + 40}]
set die_height [expr {2 * ($slice_height + $band_min + 1) + $channel_max}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

set south_y [first_on_track [dict get $slices u_slice2] 0 $band_min MX]
set channel_y0 [expr {$south_y + $slice_height}]
# The search runs upwards over one track period, so it starts one period
# below the highest origin that keeps the channel within its 10 um.
set north_y [first_on_track [dict get $slices u_slice0] 0 [expr {$channel_y0 + $channel_max - 0.191}] R0]
if {$north_y - $channel_y0 > $channel_max + 1e-6} {
  error [format "channel %.3f um is over %.1f um" [expr {$north_y - $channel_y0}] $channel_max]
}
set channel_y1 $north_y
set spine_y0 $south_y
set spine_y1 [expr {$north_y + $slice_height}]
set spine_height [expr {$spine_y1 - $spine_y0}]
set die_height [snap_up [expr {$spine_y1 + $band_min}] $row_height]

# Spine width: the first whole number of sites at or above the width
# needed at which the east slices' pins land on track
set ram_area [expr {2 * $ram_width * $ram_height}]
set needed_width [expr {($synth_cell_area + $ram_area) / $target_utilization / $spine_height}]
set sites [expr {int(ceil($needed_width / $site_width - 1e-9))}]
set east [dict get $slices u_slice1]
$east setOrient MY
for {set limit [expr {$sites + 64}]} {$sites < $limit} {incr sites} {
  $east setLocation [dbu [expr {$slice_width + $sites * $site_width}]] [dbu $north_y]
  if {[lindex [pin_miss $east] 0] == 0} {
    break
  }
}
if {$sites == $limit} {
  error "no spine width puts the east slices' pins on track"
}
set spine_width [expr {$sites * $site_width}]
set spine_x0 $slice_width
set spine_x1 [expr {$slice_width + $spine_width}]
set die_width [expr {2 * $slice_width + $spine_width}]

# The rows stop two rows short of the north and south edges, since a rail
# on the die edge has no room for its vias
set row_margin [expr {2 * $row_height}]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_margin $die_width [expr {$die_height - $row_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

puts [format "Die %.3f x %.3f um, south band %.3f, channel %.3f, north band %.3f" \
  $die_width $die_height $south_y [expr {$channel_y1 - $channel_y0}] [expr {$die_height - $spine_y1}]]
puts [format "Spine %.3f x %.3f um (%d sites), (%.2f + %.2f) / %.2f / %.3f = %.3f um needed" \
  $spine_width $spine_height $sites $synth_cell_area $ram_area $target_utilization $spine_height $needed_width]

# Slices. Each one's die-side edge faces a band and its spine edge the
# spine. In a slice mirrored top to bottom the M4 and M6 pins cannot both
# be on track, because the two layers' track offsets differ by 4 nm in a
# 16 nm period. The search above puts the M4 pins on track and leaves the
# M6 pins 8 nm off, which still keeps the track inside the pin (32 nm
# wide), but the detailed router found no path to three such M6 pins of
# u_slice2 (DRT-0255).
foreach {name x y orient} [list \
    u_slice0 0 $north_y R0 \
    u_slice1 $spine_x1 $north_y MY \
    u_slice2 0 $south_y MX \
    u_slice3 $spine_x1 $south_y R180] {
  set inst [dict get $slices $name]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  lassign [pin_miss $inst] worst
  puts [format "Slice %s %-4s at %8.3f %8.3f, pins off track by up to %d nm" $name $orient $x $y $worst]
  if {$worst > 8} {
    error "$name pins miss their tracks by $worst nm"
  }
}

# M7 blockage along each slice's spine edge. The slice's abstract
# obstructs M1 to M6 only, so the router ran M7 on the tracks just inside
# and astride that edge, and the M6 landings of their V6 vias fell in the
# slice's obstruction or within the 72 nm that M6 needs from it: 31 of
# top-16's 52 router markers, at x 135.7 um. A V6 landing reaches 27 nm
# from its track's centre, so the blockage reaches 84 nm into the spine
# and takes every M7 track whose centre lies within 100 nm of the edge.
# Over the slice it stops 0.6 um in, short of the grid's M7 straps there.
set m7 [[ord::get_db_tech] findLayer M7]
set blockage_over_slice 0.6
set blockage_into_spine 0.084
foreach name [lsort [dict keys $slices]] {
  set box [[dict get $slices $name] getBBox]
  if {[um [$box xMax]] <= $spine_x0 + 1e-6} {
    set x0 [expr {$spine_x0 - $blockage_over_slice}]
    set x1 [expr {$spine_x0 + $blockage_into_spine}]
  } else {
    set x0 [expr {$spine_x1 - $blockage_into_spine}]
    set x1 [expr {$spine_x1 + $blockage_over_slice}]
  }
  odb::dbObstruction_create $block $m7 [dbu $x0] [$box yMin] [dbu $x1] [$box yMax]
  puts [format "M7 blockage beside %s: x %.3f to %.3f um" $name $x0 $x1]
}

# Timer wheel macros near the spine's east edge with their pins facing
# west into the logic, one near each end of the spine, clear of the hub.
# With the macros beside the hub, half the spine's width was lost there and
# global routing overflowed around them. Each stands on a row boundary with
# its M4 pins on track.
set ram_halo 2.0
set ram_end_margin 12.0
# The macros stand 2 um clear of the east slices' spine pins. Placed
# against the edge, 10 nm from those M4 pins, they left the router about
# 1,470 violations on the pins beside them from pass 4 to pass 8
# (run top-5); 2 um clear, a trial had 1 there after five passes.
set ram_gap 2.0
set ram_x [snap_down [expr {$spine_x1 - $ram_gap - $ram_width}] $site_width]
set keepouts {}
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend rams [list [$inst getName] $inst]
  }
}
set rams [lsort -index 0 $rams]
if {[llength $rams] != 2} {
  error "expected two fakeram7_256x32, found [llength $rams]"
}
set north_start [expr {$spine_y1 - $ram_end_margin - $ram_height}]
set south_start [expr {$spine_y0 + $ram_end_margin}]
foreach entry $rams start [list $north_start $south_start] direction {-1 1} {
  lassign $entry name inst
  $inst setOrient R0
  set y [expr {$direction > 0 ? [snap_up $start $row_height] : [snap_down $start $row_height]}]
  while {1} {
    $inst setLocation [dbu $ram_x] [dbu $y]
    if {[lindex [pin_miss $inst] 0] == 0} {
      break
    }
    set y [expr {$y + $direction * $row_height}]
  }
  $inst setPlacementStatus FIRM
  puts [format "Macro %s R0 at %.3f %.3f" $name $ram_x $y]
  lappend keepouts [list [expr {$ram_x - $ram_halo}] [expr {$y - $ram_halo}] \
    $spine_x1 [expr {$y + $ram_height + $ram_halo}]]
}

# Bands and channels: hard blockages, with soft windows for repeaters at
# the die edge, every 44 um towards the spine, and across the spine
set window_width [expr {100 * $site_width}]
set window_pitch 44.0
set west_windows {}
set east_windows {}
for {set x 0.0} {$x + $window_width < $spine_x0} {set x [expr {$x + $window_pitch}]} {
  set x0 [snap_down $x $site_width]
  set x1 [expr {$x0 + $window_width}]
  lappend west_windows [list $x0 $x1]
  lappend east_windows [list [expr {$die_width - $x1}] [expr {$die_width - $x0}]]
}
set spine_window [list [list $spine_x0 $spine_x1]]

proc block_stretch {x0 y0 x1 y1 windows} {
  global block
  set x $x0
  foreach window [lsort -real -index 0 $windows] {
    lassign $window window_x0 window_x1
    if {$window_x0 > $x} {
      odb::dbBlockage_create $block [dbu $x] [dbu $y0] [dbu $window_x0] [dbu $y1]
    }
    set soft [odb::dbBlockage_create $block [dbu $window_x0] [dbu $y0] [dbu $window_x1] [dbu $y1]]
    $soft setSoft
    set x $window_x1
  }
  if {$x < $x1} {
    odb::dbBlockage_create $block [dbu $x] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

set band_windows [concat $west_windows $spine_window $east_windows]
block_stretch 0 0 $die_width $spine_y0 $band_windows
block_stretch 0 $spine_y1 $die_width $die_height $band_windows
block_stretch 0 $channel_y0 $spine_x0 $channel_y1 $west_windows
block_stretch $spine_x1 $channel_y0 $die_width $channel_y1 $east_windows

# Rows stand only where cells may go: the spine, from band to band, and
# the windows. The rest of the bands and channels then has no rails and no
# taps, and the rows stop short of each macro by its halo. Rows in the
# windows keep two rows clear of the slices, because a rail next to a
# slice's edge loses its vias to the slice's obstructions (PDN-0195).
# The spine's rows end at the bands. With rows across the bands there,
# legalisation put output registers in the bands, beside their pins.
#
# The spine's rows stop one site short of the slices. The slice's own M2
# reaches 13 nm from its edge, and the top's M2 rails, drawn from that
# edge, met it corner to corner within M2's 20 nm: M2.S.6 at x 135.75 um
# beside the north-west slice in every run since top-12 (13 in top-16).
#
# The windows' rows keep two more rows from the north and south edges. A
# window's M5 straps reach down to its lowest rail, and in top-16 the
# south edge pin under a VSS strap near x 240.3 um (M5, 0.4 um long)
# ended 117 nm short of the strap, too close for the via at the pin's end
# (M5.S.2 wants 40 nm between line ends). The straps then end 0.9 um from
# the edge, as they do over the rest of the bands.
#
# Rows at the west edge start 28 sites (1.512 um) in. The band pins stand
# on every M4 and M6 track there, 508 in each band, and with rows from the
# edge the port buffers stood under and beside them: all 16 of top-16's
# router markers at that edge lay within 0.8 um of it, where each pin's
# wire had to drop to a buffer among its neighbours' vias.
set core_y0 $row_margin
set core_y1 [expr {$die_height - $row_margin}]
set clearance [expr {2 * $row_height}]
set edge_clearance [expr {2 * $row_height}]
set west_pin_clearance [expr {28 * $site_width}]
set row_regions [list [list [expr {$spine_x0 + $site_width}] $spine_y0 [expr {$spine_x1 - $site_width}] $spine_y1]]
foreach window [concat $west_windows $east_windows] {
  lassign $window x0 x1
  if {$x0 == 0} {
    set x0 $west_pin_clearance
  }
  lappend row_regions [list $x0 [expr {$core_y0 + $edge_clearance}] $x1 [expr {$spine_y0 - $clearance}]] \
    [list $x0 [expr {$spine_y1 + $clearance}] $x1 [expr {$core_y1 - $edge_clearance}]]
}
foreach window $west_windows {
  lassign $window x0 x1
  if {$x0 == 0} {
    set x0 $west_pin_clearance
  }
  lappend row_regions [list $x0 [expr {$channel_y0 + $clearance}] $x1 [expr {$channel_y1 - $clearance}]]
}
foreach window $east_windows {
  lassign $window x0 x1
  lappend row_regions [list $x0 [expr {$channel_y0 + $clearance}] $x1 [expr {$channel_y1 - $clearance}]]
}

set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
  odb::dbRow_destroy $row
}
set row_count 0
dict for {row_y orient} $row_orients {
  set y0 [um $row_y]
  set y1 [expr {$y0 + $row_height}]
  foreach region $row_regions {
    lassign $region x0 region_y0 x1 region_y1
    if {$y0 < $region_y0 - 1e-6 || $y1 > $region_y1 + 1e-6} {
      continue
    }
    set spans [list [list $x0 $x1]]
    foreach keepout $keepouts {
      lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
      if {$y1 <= $keep_y0 || $y0 >= $keep_y1} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span span_x0 span_x1
        if {$keep_x0 > $span_x0} {
          lappend cut [list $span_x0 [expr {min($span_x1, $keep_x0)}]]
        }
        if {$keep_x1 < $span_x1} {
          lappend cut [list [expr {max($span_x0, $keep_x1)}] $span_x1]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span span_x0 span_x1
      set span_x0 [snap_up $span_x0 $site_width]
      set span_sites [expr {int(floor(($span_x1 - $span_x0) / $site_width + 1e-9))}]
      if {$span_sites < 4} {
        continue
      }
      odb::dbRow_create $block ROW_$row_count $site [dbu $span_x0] $row_y $orient \
        HORIZONTAL $span_sites [$site getWidth]
      incr row_count
    }
  }
}

# Pins. West: ingress and credit lanes at the band openings, the event link
# at the channel opening. East: egress at the channel opening. South: the
# refetch ports below their slices, and clocks, resets, scan and the
# register ring below the spine. The north edge stays free for the egress
# pins of the next revision.
proc bits {name first last} {
  set names {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

proc port_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set north_band [list $spine_y1 $die_height]
set south_band [list 0 $spine_y0]
set channel [list $channel_y0 $channel_y1]
set pin_groups [list \
  left $north_band [concat [port_names {in0_* in1_*}] [bits ev_credit_valid 0 1] [bits ev_credit_data 0 83]] \
  left $south_band [concat [port_names {in2_* in3_*}] [bits ev_credit_valid 2 3] [bits ev_credit_data 84 167]] \
  left $channel [port_names {ev_valid ev_ready ev_data*}] \
  right $channel [port_names {eg_*}] \
  bottom [list 0 $spine_x0] [port_names {rf0_* rf2_*}] \
  bottom [list $spine_x1 $die_width] [port_names {rf1_* rf3_*}] \
  bottom [list $spine_x0 $spine_x1] [port_names {clk rst_n ring_clk ring_rst_n scan_* ring_*}]]

set placed {}
foreach {edge range names} $pin_groups {
  lassign $range start end
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end
  foreach name $names {
    dict set placed $name $edge
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no pin group"
  }
}
# Pins 0.4 um long, so that the router can reach each along its length:
# the placer packs the band's ports on every M4 and M6 track, and with
# 84 nm pins top-5 kept 1,389 violations at the west band pins after five
# passes, the trial with 0.4 um pins 1,171.
set_pin_length -hor_length 0.4 -ver_length 0.4
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# Taps and end caps in the spine and the windows
tapcell -distance 25 \
  -tapcell_master $kit_tap_cell \
  -endcap_master $kit_tap_cell \
  -halo_width_x 0 \
  -halo_width_y 0

set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set spine_area [expr {$spine_width * $spine_height}]
puts [format "Rows %.1f um2, spine %.1f um2, starting utilization of the spine %.1f%%" \
  $row_area $spine_area [expr {100 * ($synth_cell_area + $ram_area) / $spine_area}]]
puts [format "The present netlist has %.1f um2 of cells, %.1f%% of the spine with the macros" \
  $netlist_area [expr {100 * ($netlist_area + $ram_area) / $spine_area}]]

write_db $out_dir/2_floorplan.odb
