# Lumut-FH extraction of a routed database in a session of its own
#
# Reads LUMUT_EXTRACT_ODB and writes the SPEF LUMUT_EXTRACT_SPEF. Extraction
# rewrites the wires of the database that it reads: a detailed route run
# after it in the same session saw 499,610 violations at a fifth of its
# first pass over 2,293 unrouted nets (against 462 without it), and a
# database written after it had lost the router's minimum-area patches
# (2,531 left of about 95,000), which sign-off then read as Min_Area and
# V1.M2.EN.2 markers. The ECO stage therefore never extracts in its own
# session, and this session writes no database.

read_db $::env(LUMUT_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LUMUT_EXTRACT_SPEF)
puts "EXTRACT: wrote $::env(LUMUT_EXTRACT_SPEF)"
