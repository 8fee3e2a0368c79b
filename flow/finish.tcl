# Fill, final database, DEF and netlist, and timing on extracted parasitics

source flow/common.tcl

load_design $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# Fill, largest first, then supplies for the new cells. The clock tree's
# SLVT cells need fill of their own implant beside them.
set fillers {}
foreach vt {R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and the DEF are written before extraction, which drops the
# router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v

# Extraction with the platform's rules. ASAP7 has one rule set, so the same
# parasitics are read for each corner.
set spef $out_dir/6_final.spef
file delete -force $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "extraction wrote no SPEF"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# Again on the extracted parasitics, so that the port budgets count from
# the registers' extracted mean clock arrival
read_constraints

set reports $out_dir/6_final_timing.rpt
sta::redirect_file_begin $reports
puts "Parasitics extracted with $kit_dir/rcx_patterns.rules"
foreach corner {slow fast} {
  puts "Corner $corner"
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 \
  -digits 1 -format end
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
puts [exec cat $reports]
