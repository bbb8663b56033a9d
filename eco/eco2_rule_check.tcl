# The router's rule check on a box of a database, for ECO 2
# ECO 2 runs it on the grade's routed database and on each spliced copy, and
# takes as its own only what the copy adds.
read_db $::env(ECO_CHECK_ODB)
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT) -marker_name eco2_check
