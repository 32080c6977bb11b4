source scripts/sta_common.tcl

# SESSION
# The top with each lane as its timing view, timed as the top's sign-off
# times it: parasitics first, then the functional constraints.
set corner [required_env CORNER]
set corners [list $corner]
set mode func
set ideal_clocks 0
set lanes {0 1 2 3 4 5 6 7}
source flow/redwing_dpd/settings.tcl
source flow/libraries.tcl
read_db [readable_file [required_env TOP_DB]]
source flow/wires.tcl
read_spef [readable_file [required_env TOP_SPEF]]
set parasitics [file tail $::env(TOP_SPEF)]
set ::clock_tree_built 1
source flow/constraints.tcl

# WINDOWS
set flat_session view
source scripts/lane_windows.tcl
