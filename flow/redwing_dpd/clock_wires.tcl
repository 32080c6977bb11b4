# CLOCK WIRES
# The shift stage estimates the clock wires as the clock stage does. With the
# platform's 51 ohm/um the trunk and the SRAM branches looked slow, and repair
# put 1,558 hold buffers on shift paths.
set_wire_rc -clock -layer M5

# NET NAMES
# The SRAM clock branches of the clock stage give each net the name of the
# buffer that drives it. An SPEF node written as NET:N then reads as pin N of
# that instance, and the timer drops those nets' parasitics, which hid 25 ps
# of an SRAM's clock branch from the ECO stage (run 18). Such nets take a
# suffix here, ahead of routing and of the first extraction.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from their drivers: $renamed"
