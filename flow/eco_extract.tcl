# EXTRACTION FOR THE ECO
# Run in a session of its own. OpenRCX rewrites the wires of the database that it extracts: a
# database written after extract_parasitics had lost the detailed router's patches (21,452 Min_Area
# on M2, V1.M2 enclosure, five wires missing from the GDS), so the ECO session never extracts.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
