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

# FORWARDED CLOCK
# OpenSTA gives a generated clock on an output port no latency from its
# master, so once the trees are built the transmit data are compared with a
# forwarded clock at zero and miss by the whole insertion delay. From the clock
# tree on, these sessions leave the transmit ports out of repair. The sign-off
# run and the lane window table judge them.
proc exclude_forwarded_outputs {ports} {
    if {[llength $ports]} {
        set_false_path -to [get_ports $ports]
    }
}

# FORWARDED CLOCK CENTRE
# The middle of the transmit data's spread against the forwarded clock, at
# the output buffers, in ps. It is read at the slowest corner loaded with the
# derates left out, which the caller restores. OpenSTA passes no rising edge
# through a clock gate whose enable it holds at a constant, so the caller
# declares the gate's tied enable unknown, as the view's session does.
proc transmit_pins {data_ports clock_port} {
    set block [ord::get_db_block]
    set pins {}
    foreach port [concat [get_ports $data_ports] [get_ports $clock_port]] {
        set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
        lappend pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    return $pins
}

proc transmit_centre {pins} {
    set clock [get_property [lindex $pins end] arrival_max_rise]
    set offsets {}
    foreach pin [lrange $pins 0 end-1] {
        lappend offsets [expr {[get_property $pin arrival_max_rise] - $clock}] \
            [expr {[get_property $pin arrival_max_fall] - $clock}]
    }
    return [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2}]
}

# Tries each master on the delay cell after the gate and keeps the one whose
# centre comes nearest the aim. Returns the choices and their centres.
proc centre_forwarded_clock {delay_cell masters pins aim} {
    set choices {}
    foreach master $masters {
        $delay_cell swapMaster [[ord::get_db] findMaster $master]
        lappend choices $master [transmit_centre $pins]
    }
    set best [lindex $choices 0]
    foreach {master centre} $choices {
        puts [format "forwarded clock delay %s: data minus clock centred at %.1f ps, aim %.1f ps" $master $centre $aim]
        if {abs($centre - $aim) < abs([dict get $choices $best] - $aim)} {
            set best $master
        }
    }
    $delay_cell swapMaster [[ord::get_db] findMaster $best]
    return $choices
}
