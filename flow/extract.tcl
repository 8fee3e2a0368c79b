# Extraction of a routed database into a SPEF, in a session of its own:
# extract_parasitics drops the wires' patches from the database it runs on
# Environment: INPUT (database), SPEF (output)

source flow/kit.tcl
read_db $::env(INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SPEF)
