# Clock skew and insertion at every register and SRAM clock pin, at one
# corner, for the whole block flat or for one slice alone
# Environment: SCOPE (block or slice), CORNER (slow or fast), TOP_NETLIST,
# SLICE_NETLIST, TOP_SPEF, SLICE_SPEF (defaults: each level's final outputs)

source scripts/flat_design.tcl

set scope [flat_setting SCOPE block]
set corner [flat_setting CORNER slow]
if {$scope ni {block slice} || $corner ni {slow fast}} {
  flat_result 0 "SCOPE must be block or slice and CORNER slow or fast"
  exit 1
}
set top_netlist [flat_setting TOP_NETLIST build/rtb_top/6_final.v]
set slice_netlist [flat_setting SLICE_NETLIST build/rtb_slice/6_final.v]
set top_spef [flat_setting TOP_SPEF build/rtb_top/6_final.spef]
set slice_spef [flat_setting SLICE_SPEF build/rtb_slice/6_final.spef]

# Limits from the plan's clock budgets, in ps
set slice_skew_limit 80.0
set level_skew_limit 100.0
set block_insertion_limit 595.0
set slice_insertion_limit 330.0

if {$scope eq "block"} {
  flat_load_block $corner $top_netlist $slice_netlist $top_spef $slice_spef
} else {
  flat_load_slice $corner $slice_netlist $slice_spef
}
flat_check_parasitics

# Sinks: the clock pins of every register and macro on clk. Clock gates
# are part of the tree, not sinks. Each sink counts with its late arrival
# of the rising edge, which includes the propagated latency from the port.
set groups {}
set skipped 0
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
    incr skipped
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    flat_result 0 "no clock arrival at [get_full_name $pin]"
    continue
  }
  set name [get_full_name $pin]
  if {$scope eq "block" && [regexp {^(u_slice[0-3])/} $name -> slice]} {
    set group $slice
  } else {
    set group [expr {$scope eq "block" ? "top" : "slice"}]
  }
  dict lappend groups $group [list $arrival $name]
}
if {[dict size $groups] == 0} {
  flat_result 0 "no register clock pins found on clk"
  puts "clock_tree_check $scope $corner: $flat_failures failures"
  exit 1
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end] [llength $sorted]]
}

set everything {}
dict for {group entries} $groups {
  lassign [spread $entries] early late count
  lappend everything {*}$entries
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  set line [format "%s %s skew %.1f ps over %d sinks, %.1f to %.1f ps (%s to %s)" \
    $corner $group $skew $count [lindex $early 0] [lindex $late 0] [lindex $early 1] [lindex $late 1]]
  if {$group eq "top"} {
    puts "     $line (no bar of its own)"
  } else {
    flat_result [expr {$skew <= $slice_skew_limit}] "$line (limit $slice_skew_limit)"
  }
}

lassign [spread $everything] early late count
set insertion [lindex $late 0]
if {$scope eq "block"} {
  if {![dict exists $groups top]} {
    flat_result 0 "no top-level register found on clk"
  }
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  flat_result [expr {$skew <= $level_skew_limit}] \
    [format "%s skew across levels %.1f ps over %d sinks (limit %.0f)" $corner $skew $count $level_skew_limit]
  flat_result [expr {$insertion <= $block_insertion_limit}] \
    [format "%s insertion %.1f ps at %s (limit %.0f)" $corner $insertion [lindex $late 1] $block_insertion_limit]
} else {
  flat_result [expr {$insertion <= $slice_insertion_limit}] \
    [format "%s slice insertion %.1f ps at %s (limit %.0f)" $corner $insertion [lindex $late 1] $slice_insertion_limit]
}
puts "     $skipped clock gate pins left out"

puts "clock_tree_check $scope $corner: $flat_failures failures"
exit [expr {$flat_failures ? 1 : 0}]
