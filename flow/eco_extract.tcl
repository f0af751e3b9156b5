# PARASITICS OF A ROUTED DATABASE, IN A SESSION OF ITS OWN
# extract_parasitics rewrites the wires that it reads in memory and drops the router's
# patches, so the ECO's edit passes extract here and write only the SPEF, never the
# database, as the final stage does (same rules, one process corner).
#   EXTRACT_ODB   the database (read)
#   EXTRACT_SPEF  the SPEF written
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
