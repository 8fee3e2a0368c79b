# Hand-off views of the routed top: abstract LEF, one corner's Liberty
# model, or the stand-alone constraints of one mode
# Environment: INPUT (6_final.odb), SPEF, SLICE_VIEWS, OUT_DIR, VIEW (lef,
# ss, tt, ff, func or shift), FUNC_SDC (functional constraints, if not the
# base's)

source flow/kit.tcl
set out_dir $::env(OUT_DIR)
set view $::env(VIEW)
set slice_views $::env(SLICE_VIEWS)
file mkdir $out_dir

# Abstract. The top routes up to M7 and carries its supply mesh on M8 and
# M9, so a chip sees blockages up to M7 and the M9 supply pins.
if {$view eq "lef"} {
  read_db $::env(INPUT)
  write_abstract_lef -bloat_occupied_layers $out_dir/rtb_top.lef
  exit
}

# One corner a session. With several corners loaded, a model gets the slow
# corner's clock-to-output, which hides hold at the chip.
set corner [dict get {ss SS tt TT ff FF func SS shift SS} $view]
read_db $::env(INPUT)
set vts {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_(R|L|SL)_} [$lib getName] -> vt]} {
    lappend vts $vt
  }
}
foreach vt [lsort -unique $vts] {
  foreach lib [kit_std_libs $corner $vt] {
    read_liberty $lib
  }
}
foreach lib $kit_macro_libs {
  read_liberty $lib
}
read_liberty $slice_views/rtb_slice_[string tolower $corner].lib
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The ECO revision reads its budgets after the base's constraints
set mode_sdc [dict create func flow/rtb_top.func.sdc shift flow/rtb_top.shift.sdc]
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  dict set mode_sdc func $::env(FUNC_SDC)
}

# Stand-alone constraints: the port budgets are worked out here, on the
# extracted parasitics, and written as plain numbers, so a chip-level run
# needs neither the sign-off helper nor this netlist to load them.
if {$view in {func shift}} {
  foreach file [dict get $mode_sdc $view] {
    read_sdc $file
  }
  set sdc $out_dir/rtb_top.$view.sdc
  write_sdc -no_timestamp $sdc
  if {![file exists $sdc] || [file size $sdc] == 0} {
    error "write_sdc wrote nothing for $view"
  }
  puts "Wrote $sdc"
  exit
}

# Functional constraints without the input driving cell, which
# write_timing_model would count into every arc
set sdc $out_dir/rtb_top.model.sdc
set output [open $sdc w]
puts $output "# Run-time copy of [join [dict get $mode_sdc func] { and }] without set_driving_cell"
set dropped 0
foreach source_sdc [dict get $mode_sdc func] {
  set input [open $source_sdc]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
}
close $output
if {$dropped == 0} {
  error "[dict get $mode_sdc func] has no set_driving_cell line to drop"
}
read_sdc $sdc

write_timing_model -library_name rtb_top_$view -cell_name rtb_top $out_dir/rtb_top_$view.lib
puts "Wrote $out_dir/rtb_top_$view.lib"
