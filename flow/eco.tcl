source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed database is extracted in a session of its own, since
# extract_parasitics drops the router's patches from the database. The
# parasitics are read before the constraints, as sign-off reads them: the
# port budgets count from the register nearest the mean clock arrival, and
# read the other way round that register is picked on bare pins (run 22: an
# input delay of 472.2 ps against sign-off's 461.4 ps).
proc read_eco_parasitics {} {
    if {[llength $::corners] > 1} {
        foreach eco_corner $::corners {
            read_spef -corner $eco_corner $::env(SPEF)
        }
    } else {
        read_spef $::env(SPEF)
    }
}
read_eco_parasitics
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/launch.tcl
exclude_forwarded_outputs $forwarded_outputs

# FORWARDED CLOCK DELAY
# The delay cell after the forwarded clock's gate takes the flavour that
# centres the transmit data on the extracted parasitics, which the lane's
# views are written from. Flavours share a footprint, so no wire changes.
if {$forwarded_clock_gate ne ""} {
    set clock_buffer [[[[$block findBTerm $forwarded_clock] getNet] getFirstOutput] getInst]
    set delay_cell [[[[$clock_buffer findITerm A] getNet] getFirstOutput] getInst]
    if {[[$delay_cell getMaster] getName] in $forwarded_delay_cells} {
        set_logic_dc [get_pins $forwarded_clock_gate/ENA]
        unset_timing_derate
        centre_forwarded_clock $delay_cell $forwarded_delay_cells \
            [transmit_pins $launch_ports $forwarded_clock] $forwarded_clock_aim
        source flow/constraints.tcl
        exclude_forwarded_outputs $forwarded_outputs
    }
}

# TIMING ECO
# Repair on the extracted parasitics at every corner loaded, with margins
# that the next extraction takes up: slew to 90% of its limit, a few ps of
# setup and hold. New and resized cells are legalised with every other cell
# locked, the nets whose pins changed lose their wires, and global and
# detailed routing run again on those nets alone.
puts "timing before the ECO:"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# The pins of each net, with their cells' masters and places, before the edits.
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    return [lsort $pins]
}
set eco_before [dict create]
foreach net [$block getNets] {
    dict set eco_before [$net getName] [eco_net_pins $net]
}

set eco_masters [dict create]
foreach inst [$block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

# CLOCK TRIM
# A level whose clock branches are balanced by hand trims them here on the
# extracted parasitics, in flow/LEVEL/eco_clock_trim.tcl. Its cells and nets
# are legalised and routed with the repair's, so it comes after the record of
# masters and pins above (in run 23 its delay buffers, inserted before that
# record, were locked off their sites).
set eco_clock_trim_script flow/$::env(LEVEL)/eco_clock_trim.tcl
if {[file exists $eco_clock_trim_script]} {
    source $eco_clock_trim_script
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations

# Every placed cell that kept its master is locked, so that legalisation
# moves only new and resized cells.
set eco_locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_masters $name]
            && [dict get $eco_masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend eco_locked $inst
    }
}
puts "ECO: [llength $eco_locked] cells locked, [expr {[llength [$block getInsts]] - [dict size $eco_masters]}] cells more than before"
detailed_placement
foreach inst $eco_locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
launch_flops_to_slvt $launch_ports

# Nets whose pins changed, moved or were resized are routed again.
set eco_rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [eco_net_pins $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr eco_rerouted
}
puts "ECO nets routed again: $eco_rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.rpt

write_db $::env(OUTPUT_DB)
