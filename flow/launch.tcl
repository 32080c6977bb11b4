# TRANSMIT LAUNCH FLOPS
# The flops that launch the transmit data are SLVT, which brings their clock to
# QN close to the clock gate that forwards tx_clk. Repair trades them for other
# flavours like any cell, so every stage that resizes sets them again.
proc launch_flops_to_slvt {ports} {
    set count 0
    if {![llength $ports]} {
        return $count
    }
    foreach cell [get_fanin -to [get_ports $ports] -startpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[regsub {_(R|L)$} [[$inst getMaster] getName] _SL slvt]} {
            $inst swapMaster [[ord::get_db] findMaster $slvt]
        }
        incr count
    }
    return $count
}
