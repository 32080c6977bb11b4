source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl

# PARASITICS
# The extraction is read before the constraints, so that the register each
# port delay is referred to is the one nearest the mean clock arrival of the
# routed layout.
read_spef $::env(SPEF)

# CONSTRAINTS
set level $::env(LEVEL)
set mode $::env(MODE)
set sdc constraints/${level}_$mode.sdc
set ::clock_tree_built 1
source flow/constraints.tcl

# The written file holds the constraints as the timer keeps them, with every
# name resolved, so it needs none of the procedures that the source reads.
write_sdc -no_timestamp $::env(VIEWS_DIR)/${level}_$mode.sdc
