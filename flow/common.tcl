# Session set-up shared by the OpenROAD stages

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/kit.tcl
source flow/$level.cfg.tcl

# Pinned, so that a run repeats exactly; THREADS only for trial runs
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 8
}

# Timing views. The standard cells come first so that the session's units
# are ps and fF, as the constraints are written.
define_corners slow fast
# SLVT is loaded for the clock tree's buffers and gates only.
foreach vt {R SL} {
  foreach lib [kit_std_libs SS $vt] {
    read_liberty -corner slow $lib
  }
  foreach lib [kit_std_libs FF $vt] {
    read_liberty -corner fast $lib
  }
}
foreach lib $kit_macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# The previous stage's database, or the netlist for the first one
proc load_design {input} {
  global level kit_tech_lef kit_macro_lefs
  if {[file extension $input] eq ".odb"} {
    read_db $input
    return
  }
  read_lef $kit_tech_lef
  read_lef [kit_std_lef R]
  read_lef [kit_std_lef SL]
  foreach lef $kit_macro_lefs {
    read_lef $lef
  }
  read_verilog $input
  link_design $level
}

# Functional constraints with scan_en left free, so that the shift paths
# get hold repair. Sign-off holds scan_en at 0 in its functional mode and
# times it as a plain input only in the shift mode, at the 10 ns shift
# period. A setup check from it at the functional period is no sign-off
# path, and repair spent itself on it at the top (top-1: clock gates' SE
# pins, TNS -106,651 ps), so only its hold stays timed here.
proc read_constraints {} {
  global sdc_func
  read_sdc $sdc_func
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc set_wire_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

proc keep_out_cells {} {
  global kit_dont_use
  foreach pattern $kit_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Legal placement with a site of space on the right of every cell. Packed
# rows left 5 um bins at 95 to 102% cell area after the tree and its repairs
# (slice-9), and the detailed router's first pass ended on a single worker
# for over half an hour. The padding comes off again for the placement check.
proc legalize {} {
  set_placement_padding -global -right 1
  detailed_placement
  set_placement_padding -global -right 0
}
