# SHIFT HOLD SLACK OF THE INPUTS
# Run by flow/redwing_dpd/eco_shift_hold.tcl in a session of its own on the
# round's database and extraction, at every corner in CORNERS: writes to
# SLACK_FILE one line 'PORT SLACK' for every input port that has a hold
# check in shift, SLACK being the worst hold slack in ps of the paths from it
# at any corner.
source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
if {[llength $corners] > 1} {
    foreach slack_corner $corners {
        read_spef -corner $slack_corner $::env(SPEF)
    }
} else {
    read_spef $::env(SPEF)
}
set ::clock_tree_built 1
set sdc constraints/$::env(LEVEL)_shift.sdc
source flow/constraints.tcl

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set lines {}
foreach port [get_ports -filter "direction == input" *] {
    # A clock port's slack is that of its clock's paths, a port held by a
    # case starts no data path, and some ports have no hold check.
    if {[get_full_name $port] in $clock_sources
            || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        continue
    }
    set hold [get_property $port slack_min]
    if {$hold eq "" || abs($hold) > 1e20} {
        continue
    }
    lappend lines [format "%s %.3f" [get_full_name $port] $hold]
}
if {![llength $lines]} {
    error "shift hold slack: no input port has a hold check in shift"
}
set channel [open $::env(SLACK_FILE) w]
puts $channel [join $lines \n]
close $channel
