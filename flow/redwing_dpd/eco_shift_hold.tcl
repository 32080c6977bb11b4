# SHIFT MODE HOLD ON THE INPUTS
# The ECO repairs under the functional constraints alone. Under the shift
# constraints the inputs count from the scan_clk register nearest the mean
# arrival, and the cfg_clk registers that take the AXI inputs get scan_clk
# about 49 ps after it at FF, so their hold is tighter in shift than in
# either functional mode. The shift stage repaired it on estimated wires
# only: in run 35 the routed database missed hold in shift at FF by 25.0 ps,
# and the functional repair left 4.2 ps (s_axi_wdata to u_axi_slave, 17
# endpoints).
#
# The shift constraints cannot be read over the functional ones in this
# session: an input delay with a reference pin can be neither replaced nor
# unset. A session of its own, flow/redwing_dpd/eco_shift_slack.tcl, reads
# the round's database and extraction under the shift constraints at both
# corners and lists every input's worst hold slack. Each input short of the
# margin gets buffers on its port's net until the buffers' fast delay covers
# what it lacks; in functional mode these inputs have most of a cfg_clk
# period of setup slack. The buffers are legalised and routed with the
# repair's cells, and the next extraction judges them.
set shift_hold_margin 5.0              ;# ps, as the functional hold repair
set shift_hold_buffer BUFx2_ASAP7_75t_R

set shift_slack_file [file rootname $::env(OUTPUT_DB)]_shift_slack.txt
set shift_slack_log [file rootname $::env(OUTPUT_DB)]_shift_slack.log
exec env SLACK_FILE=$shift_slack_file CORNERS=[join $corners] {*}$::env(OPENROAD) \
    flow/redwing_dpd/eco_shift_slack.tcl >& $shift_slack_log
set channel [open $shift_slack_file]
set shift_slacks [split [string trim [read $channel]] \n]
close $channel

proc fast_delay {inst} {
    set name [$inst getName]
    set delay {}
    foreach edge {rise fall} {
        lappend delay [expr {[get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge]}]
    }
    return [tcl::mathfunc::min {*}$delay]
}

set shift_hold_ports 0
set shift_hold_buffers 0
foreach line $shift_slacks {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "ECO shift hold: unreadable line in $shift_slack_file: $line"
    }
    lassign $line port slack
    set lack [expr {$shift_hold_margin - $slack}]
    if {$lack <= 0} {
        continue
    }
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "ECO shift hold: no port $port"
    }
    set base [regsub -all {[][]} $port _]
    set added 0.0
    set count 0
    while {$added < $lack} {
        set net [$bterm getNet]
        set buffer [insert_buffer -buffer_cell $shift_hold_buffer -net [get_nets [$net getName]] \
            -buffer_name ${base}_shift_hold -net_name ${base}_shift_held]
        set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
        set added [expr {$added + [fast_delay $inst]}]
        incr count
        if {$count > 4} {
            error "ECO shift hold: $port still lacks [expr {$lack - $added}] ps after $count buffers"
        }
    }
    puts [format "ECO shift hold %s: %.2f ps in shift, %d buffers of %.2f ps in all at the fast corner" \
        $port $slack $count $added]
    incr shift_hold_ports
    incr shift_hold_buffers $count
}
puts "ECO shift hold: $shift_hold_buffers buffers on $shift_hold_ports inputs"
