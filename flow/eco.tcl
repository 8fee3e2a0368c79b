# Timing ECO on the routed database, by threshold-voltage swaps only. The
# RVT and SLVT cells share their footprint and pins, so a swap needs no new
# routing, and the stage checks that no other change was made. An incremental detailed route after a repair that added buffers
# (run slice-10b) reported 2.2 million violations in its first pass, as
# the router took every net's guides, and was stopped.

source flow/common.tcl
if {$level eq "rtb_top"} {
  source flow/top_procs.tcl
  read_liberty -corner slow $::env(SLICE_VIEWS)/rtb_slice_ss.lib
  read_liberty -corner fast $::env(SLICE_VIEWS)/rtb_slice_ff.lib
}

load_design $::env(INPUT)
set ::clock_tree_built 1
if {$level eq "rtb_top"} {
  read_top_constraints
} else {
  read_constraints
}
set_wire_parasitics
keep_out_cells
set block [ord::get_db_block]

# Extracted parasitics for both corners. Extraction drops the wires'
# patches from the database it runs on (sign-off then found 14,026 M2
# minimum-area errors in slice-11), so it runs in a session of its own.
set spef $out_dir/5_eco_start.spef
file delete -force $spef
exec env INPUT=$::env(INPUT) SPEF=$spef openroad -exit -no_splash -threads 4 \
  -log $out_dir/5_eco_extract.log flow/extract.tcl > /dev/null 2>@1
if {![file exists $spef]} {
  error "extraction wrote no SPEF"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# Port budgets count from the registers' mean clock arrival, which the
# constraints measure when they are read: read before the parasitics, the
# mean came without wires. Top-14's flow read rf0_data[102] at +4.8 ps
# against a mean 10.9 ps later than the extracted one, and sign-off at
# -4.4 ps; slice-16's read rf_data[86] at +5.6 ps and sign-off at -6.4 ps.
# The constraints are read again on the extracted parasitics, at both
# levels.
if {$level eq "rtb_top"} {
  read_top_constraints
} else {
  read_constraints
}

# Paths under this setup slack (ps) at the slow corner get swaps. The
# flow extracts the routed database before fill, and sign-off the final
# one, so a path is not left at exactly 0.
set setup_target 5.0

proc report_eco_timing {title} {
  puts $title
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
set reports $out_dir/5_eco_timing.rpt
sta::redirect_file_begin $reports
report_eco_timing "Before the ECO, extracted"
sta::redirect_file_end

# The global router watches cell changes once it has started, and a swap
# with it unstarted crashes in its callback. Its incremental route is never
# ended, so every wire stays as the detailed router left it.
global_route -start_incremental
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Masters of the other flavour, by name
proc other_flavour {master_name from to} {
  regsub "_ASAP7_75t_$from\$" $master_name "_ASAP7_75t_$to" name
  if {$name eq $master_name} {
    return ""
  }
  return [[ord::get_db] findMaster $name]
}

# Slew misses: the driver of each pin over its limit goes to SLVT
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set swapped_for_slew 0
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set faster [other_flavour [[$inst getMaster] getName] R SL]
    if {$faster ne ""} {
      $inst swapMaster $faster
      incr swapped_for_slew
    }
  }
}
puts "Drivers moved to SLVT for slew: $swapped_for_slew"

# Setup: every RVT cell on a path under the target goes to SLVT, worst paths first,
# for a few rounds. The resizer's own swap move found no SLVT twin here and
# sized cells up instead, which would need new routing. Hold buffers stay,
# so that hold does not lose what they bought.
set swapped_for_setup 0
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_target]
  if {![llength $paths]} {
    break
  }
  set swapped 0
  foreach path $paths {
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
      if {[string match hold* [$inst getName]]} {
        continue
      }
      set faster [other_flavour [[$inst getMaster] getName] R SL]
      if {$faster ne ""} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  puts "Round $round: [llength $paths] endpoints under $setup_target ps, $swapped cells moved to SLVT"
  incr swapped_for_setup $swapped
  if {$swapped == 0} {
    break
  }
}
puts "Cells moved to SLVT for setup: $swapped_for_setup"

# Hold: on each path under 2 ps of hold slack at the fast corner, an SLVT
# cell of the data path and an SLVT capturing register go back to RVT,
# one at a time, and each move stays only if the endpoint's hold slack
# grows and setup keeps its worst slack (or the setup target, if that is
# lower). Top-10
# ended -1.1 ps at sign-off on u_egress.half_beat[139], a register that
# had gone to SLVT, behind one AOI21 from its launching register.
set hold_target 2.0
set setup_floor [expr {min($setup_target, [sta::worst_slack -max])}]
set reverted_for_hold 0
set tried {}
for {set round 1} {$round <= 3} {incr round} {
  # Names first: a timing update after a swap frees the path objects
  set failing {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $hold_target] {
    set endpoint [get_property $path endpoint]
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" || $pin eq $endpoint} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
          lappend candidates [[$iterm getInst] getName]
        }
      }
    }
    lappend failing [list [get_full_name $endpoint] $candidates]
  }
  set reverted 0
  foreach item $failing {
    lassign $item endpoint_name candidates
    set endpoint [get_pins $endpoint_name]
    foreach name $candidates {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set slower [other_flavour [$master getName] SL R]
      if {$slower eq ""} {
        continue
      }
      set before [get_property $endpoint slack_min]
      $inst swapMaster $slower
      if {[get_property $endpoint slack_min] > $before && [sta::worst_slack -max] >= $setup_floor} {
        incr reverted
      } else {
        $inst swapMaster $master
      }
      if {[get_property $endpoint slack_min] >= $hold_target} {
        break
      }
    }
  }
  puts "Hold round $round: [llength $failing] endpoints under $hold_target ps, $reverted cells back to RVT"
  incr reverted_for_hold $reverted
  if {$reverted == 0} {
    break
  }
}
puts "Cells back to RVT for hold: $reverted_for_hold"

# Nothing but the flavour may change
set changed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $masters_before [$inst getName]]} {
    set before [dict get $masters_before [$inst getName]]
    if {$before ne $name && [regsub {_(R|SL)$} $before ""] ne [regsub {_(R|SL)$} $name ""]} {
      incr changed
    }
  } else {
    incr changed
  }
}
if {$changed || [dict size $masters_before] != [llength [$block getInsts]]} {
  error "the ECO changed $changed cells beyond their flavour"
}

sta::redirect_file_append $reports
report_eco_timing "After the ECO"
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "SLVT cells after the ECO: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
sta::redirect_file_end
write_db $out_dir/5_eco.odb
puts [exec cat $reports]
