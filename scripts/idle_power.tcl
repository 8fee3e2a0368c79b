# Standard-cell power of the flat block in the bench's full-load and idle
# windows, at the typical corner
# Environment: ACTIVITY (window table from idle_power_activity.py),
# TOP_NETLIST, SLICE_NETLIST, TOP_SPEF, SLICE_SPEF

source scripts/flat_design.tcl

set idle_limit_pct 15.0
set activity_file [flat_setting ACTIVITY build/checks/idle_power/activity.txt]
set top_netlist [flat_setting TOP_NETLIST build/rtb_top/6_final.v]
set slice_netlist [flat_setting SLICE_NETLIST build/rtb_slice/6_final.v]
set top_spef [flat_setting TOP_SPEF build/rtb_top/6_final.spef]
set slice_spef [flat_setting SLICE_SPEF build/rtb_slice/6_final.spef]

flat_require [list $activity_file]
flat_load_block typical $top_netlist $slice_netlist $top_spef $slice_spef
flat_check_parasitics

# Window table: name, then density (per ps) and duty of the full-load and
# the idle window
set full {}
set idle {}
set file [open $activity_file]
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} {
    flat_result 0 "activity line not understood: $line"
    exit 1
  }
  lassign $line name full_density full_duty idle_density idle_duty
  dict set full $name [list $full_density $full_duty]
  dict set idle $name [list $idle_density $idle_duty]
}
close $file

# Names in the simulation: a register keeps its RTL name less the cell type
# suffix (u_ingress.beat_handle[4]$_DFF_P_), and the slice copies and the
# macros are levels of the same dotted path.
proc simulation_name {cell} {
  set name [get_full_name $cell]
  regsub {\$_\w+$} $name "" name
  return [string map {/ .} $name]
}

# Annotated pins: each register's output, with a QN output high when the
# register holds 0, each macro's outputs, and the input ports. The rest,
# clock gate enables included, is propagated by sta from these.
set annotations {}
set registers 0
set matched_registers 0
set macro_pins 0
set matched_macro_pins 0
foreach cell [all_registers -cells] {
  set lib_cell [get_lib_cells -of_objects $cell]
  set key [simulation_name $cell]
  if {[string match fake* [get_property $lib_cell name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      incr macro_pins
      set pin_key "$key.[get_property $pin lib_pin_name]"
      if {[dict exists $full $pin_key]} {
        incr matched_macro_pins
        lappend annotations [list $pin $pin_key 0]
      }
    }
    continue
  }
  incr registers
  if {![dict exists $full $key]} {
    continue
  }
  incr matched_registers
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend annotations [list $pin $key [string match QN* [get_property $pin lib_pin_name]]]
  }
}
set ports 0
set matched_ports 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} {
    continue
  }
  incr ports
  if {[dict exists $full $name]} {
    incr matched_ports
    lappend annotations [list $port $name port]
  }
}
puts [format "     annotated from the RTL simulation: %d of %d registers (%.1f%%), %d of %d macro outputs, %d of %d input ports" \
  $matched_registers $registers [expr {100.0 * $matched_registers / max($registers, 1)}] \
  $matched_macro_pins $macro_pins $matched_ports $ports]
if {$registers == 0 || $matched_registers == 0} {
  flat_result 0 "no register matched a simulated signal"
  exit 1
}

proc annotate {table} {
  global annotations
  foreach entry $annotations {
    lassign $entry object key inverted
    lassign [dict get $table $key] density duty
    if {$inverted eq "port"} {
      set_power_activity -input_ports $object -density $density -duty $duty
      continue
    }
    if {$inverted} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $object -density $density -duty $duty
  }
}

# Standard cells are every group but the macros
proc cell_power {window} {
  sta::redirect_string_begin
  report_power -digits 4
  set text [sta::redirect_string_end]
  set rows {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" "\n$text" -> internal switching leakage total]} {
      flat_result 0 "$window power report not understood: $text"
      exit 1
    }
    dict set rows $group $total
  }
  set cells [expr {[dict get $rows Sequential] + [dict get $rows Combinational] + [dict get $rows Clock]}]
  puts [format "     %s: standard cells %.3f mW (registers %.3f, logic %.3f, clock tree and gates %.3f), macros %.3f mW" \
    $window [expr {1e3 * $cells}] [expr {1e3 * [dict get $rows Sequential]}] \
    [expr {1e3 * [dict get $rows Combinational]}] [expr {1e3 * [dict get $rows Clock]}] \
    [expr {1e3 * [dict get $rows Macro]}]]
  return $cells
}

annotate $full
set full_power [cell_power "full load"]
annotate $idle
set idle_power [cell_power "idle"]

if {$full_power <= 0.0} {
  flat_result 0 "full-load power is not positive"
} else {
  set share [expr {100.0 * $idle_power / $full_power}]
  flat_result [expr {$share <= $idle_limit_pct}] \
    [format "idle standard-cell power %.2f%% of full load (%.3f of %.3f mW, limit %.0f%%)" \
      $share [expr {1e3 * $idle_power}] [expr {1e3 * $full_power}] $idle_limit_pct]
}

puts "idle_power: $flat_failures failures"
exit [expr {$flat_failures ? 1 : 0}]
