# Flat timing of the whole block at one corner: setup at slow, hold at fast
# Environment: CORNER (slow or fast), TOP_NETLIST, SLICE_NETLIST, TOP_SPEF,
# SLICE_SPEF (defaults: each level's final outputs)

source scripts/flat_design.tcl

set corner [flat_setting CORNER slow]
if {$corner ni {slow fast}} {
  flat_result 0 "CORNER must be slow or fast, not $corner"
  exit 1
}
set top_netlist [flat_setting TOP_NETLIST build/rtb_top/6_final.v]
set slice_netlist [flat_setting SLICE_NETLIST build/rtb_slice/6_final.v]
set top_spef [flat_setting TOP_SPEF build/rtb_top/6_final.spef]
set slice_spef [flat_setting SLICE_SPEF build/rtb_slice/6_final.spef]
set path_count [flat_setting PATH_COUNT 5]

flat_load_block $corner $top_netlist $slice_netlist $top_spef $slice_spef
flat_check_parasitics

# The bar is setup at the slow corner and hold at the fast one. The other
# check is printed for the record.
set judged [dict get {slow max fast min} $corner]
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  set line [format "%s %s WNS %.1f ps, TNS %.1f ps" $corner $check $wns $tns]
  if {$delay eq $judged} {
    flat_result [expr {$wns >= 0.0}] "$line (limit 0)"
  } else {
    puts "     $line (not judged at this corner)"
  }
}

# Worst paths through a slice's pins: top to slice, slice to top and slice
# to slice
set boundary [get_pins -quiet {u_slice0/* u_slice1/* u_slice2/* u_slice3/*}]
if {[llength $boundary] == 0} {
  flat_result 0 "no slice pins found for the boundary paths"
} else {
  foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set ends [find_timing_paths -path_delay $delay -through $boundary \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    puts "     $corner $check, worst paths across a slice boundary:"
    if {[llength $ends] == 0} {
      puts "       none found"
    }
    foreach end $ends {
      puts [format "       %8.1f ps  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}

puts "flat_timing $corner: $flat_failures failures"
exit [expr {$flat_failures ? 1 : 0}]
