# PARASITICS OF A ROUTED ECO DATABASE
# Extraction orders the wires of every net in the database that it reads, and the
# detailed router then took the ordered wires of held nets for open ones (484,161
# violations at 20% of its first pass). The ECO's repair therefore reads parasitics
# extracted here, in a session that writes no database.
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
