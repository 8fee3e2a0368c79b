# Timing ECO on the routed database: repair on extracted parasitics, then
# route again only the nets whose pins changed or moved

source flow/common.tcl

load_design $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
keep_out_cells
set_routing_layers -signal $routing_layers -clock $routing_layers
set block [ord::get_db_block]

# Extracted parasitics for both corners
set spef $out_dir/5_eco_start.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set reports $out_dir/5_eco_timing.rpt
sta::redirect_file_begin $reports
puts "Before the ECO, extracted"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end

# Each signal net's pins and their places, to find what the repair touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[[$inst getMaster] getName]
  }
  return [lsort $pins]
}
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}
set before [signal_nets $block]

# Cells in place stay put. Only new and resized cells are legalised.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
legalize
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "Nets to route again: $changed"
global_route -end_incremental -congestion_iterations 30 -allow_congestion

# Ten passes at most. The ECO touches a few hundred nets, and the router
# otherwise goes on to its 64th pass over violations that it left the first
# time (shorts to the supply's via stacks beside the register files' pins
# in slice-10).
if {$changed > 0} {
  detailed_route \
    -output_drc $out_dir/5_eco_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1
}

set violations 0
if {$changed > 0 && [file exists $out_dir/5_eco_drc.rpt]} {
  set drc [open $out_dir/5_eco_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
puts "ECO detailed route DRC violations: $violations"
write_db $out_dir/5_eco.odb

sta::redirect_file_append $reports
puts "ECO: $changed nets routed again, $violations DRC violations"
report_design_area
sta::redirect_file_end
puts [exec cat $reports]
