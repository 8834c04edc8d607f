# port budgets follow the built tree
# The constraints count port delays from the registers' mean clock arrival,
# which exists only now, so timing is repaired here and not inside the tree
# step.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
