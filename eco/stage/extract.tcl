# the database is not written again, because extraction drops the router's
# patches from it

set work $::env(ECO_WORK)
read_db $work/routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $work/routed.spef
