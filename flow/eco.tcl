source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

# PARASITICS
# The routed database is extracted in a session of its own, since
# extract_parasitics drops the router's patches from the database.
read_spef $::env(SPEF)

# SLEW ECO
# Repair at global route meets the 320 ps transition limit on its estimate,
# and detailed routing and extraction added up to 13 ps on the lane's first
# routed pass. Every driver whose net comes within a tenth of the limit moves
# to a faster flavour of the same footprint, which needs no new wire.
set_max_transition [expr {0.9 * 320}] [current_design]
set block [ord::get_db_block]
set db [ord::get_db]
for {set round 0} {$round < 2} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set violators [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $violators "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        # Cells are taken as objects, since a name with escaped brackets
        # does not find its instance in the database.
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] [sta::sta_to_db_inst $cell]
        }
    }
    set swapped 0
    foreach name [lsort [dict keys $drivers]] {
        set inst [dict get $drivers $name]
        set master [[$inst getMaster] getName]
        foreach {from to} {_R _L _L _SL} {
            if {[regsub "${from}\$" $master $to faster] && [$db findMaster $faster] ne "NULL"} {
                $inst swapMaster [$db findMaster $faster]
                puts "$name: $master to $faster"
                incr swapped
                break
            }
        }
    }
    puts "slew round $round: [dict size $drivers] drivers near the limit, $swapped swapped"
    if {!$swapped} {
        break
    }
}
set_max_transition 320 [current_design]
report_check_types -max_slew -violators

if {[file exists flow/$::env(LEVEL)/eco.tcl]} {
    source flow/$::env(LEVEL)/eco.tcl
}

write_db $::env(OUTPUT_DB)
