# LIBERTY
# The stages time at the slow corner. The lane's views are written at each
# corner in a session of its own, which names the corner in CORNER.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The kit ships a second, newer SIMPLE library at FF. The older one is the
# set that the other groups belong to.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach lib $macro_libs {
    read_liberty [string map [list @CORNER@ $corner] $lib]
}
