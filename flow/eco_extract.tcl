# Extraction of the ECO's route
# This session writes no database, since extraction drops the router's
# patches from the wires it reads: written after it, the swap stage's
# database lost them, and its GDS broke V1 enclosure at 42,618 places in
# sign-off's DRC (run signoff-06).

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $flow_dir/eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco.spef
