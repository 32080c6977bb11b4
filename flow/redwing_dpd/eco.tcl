# TIMING ECO
# Global route met setup and hold on its estimate (run 18: 0.00 and
# +9.84 ps), and the routed, extracted top then missed both: a capture SRAM's
# read data crosses the band on 70 fF of wire to the capture registers
# (-72 ps at SS in flat timing), and the capture output SRAM's write data
# misses its 50 ps hold at FF (-30 ps). This round repairs the routed
# database on its extracted parasitics at both corners: new and resized cells
# are legalised with every other cell locked, the nets whose pins changed lose
# their wires, and global and detailed routing run again on those nets alone.
source flow/launch.tcl
exclude_forwarded_outputs $forwarded_outputs
set block [ord::get_db_block]
if {[llength $corners] > 1} {
    foreach eco_corner $corners {
        read_spef -corner $eco_corner $::env(SPEF)
    }
}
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
repair_design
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

# NET NAMES
# The SRAM clock branches gave each net the name of the buffer that drives it.
# An SPEF node written as NET:N then reads as pin N of that instance, and the
# timer dropped those nets' parasitics. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from their drivers: $renamed"
