source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
source flow/constraints.tcl
source flow/launch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SCAN PORTS
# Chains run in strips that leave the edge of the scan ports and come back to
# it, moving along the edge from scan_in towards scan_out. Positions are kept as
# the distance along that edge and the depth into the die.
set port_box [[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox]
if {[$port_box yMax] == [$die yMax]} {
    set port_edge north
} elseif {[$port_box yMin] == [$die yMin]} {
    set port_edge south
} elseif {[$port_box xMax] == [$die xMax]} {
    set port_edge east
} else {
    set port_edge west
}

proc position {x y} {
    set die $::die
    switch $::port_edge {
        north { return [list $x [expr {[$die yMax] - $y}]] }
        south { return [list $x [expr {$y - [$die yMin]}]] }
        east  { return [list $y [expr {[$die xMax] - $x}]] }
        west  { return [list $y [expr {$x - [$die xMin]}]] }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# SCAN FLOPS
# A flop belongs to the domain of the functional clock at its clock pin, found
# under the case analysis of the functional constraints. A gated flop counts by
# its root clock.
set flops {}
set domain_size [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    if {[regexp {\.(\w+)(\\?\[\d+\\?\])?\$[^.]*$} [$inst getName] -> register] && $register in $synchronizer_registers} {
        error "synchronizer [$inst getName] is a scan flop"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan flop [$inst getName] has its SI connected already"
    }
    set clocks [get_property [$cell find_pin CLK] clocks]
    if {[llength $clocks] != 1} {
        error "scan flop [$inst getName] has [llength $clocks] functional clocks"
    }
    set domain [get_name [lindex $clocks 0]]
    lappend flops [list $inst $domain [string index $master 3] {*}[position {*}[center $inst]]]
    dict incr domain_size $domain
}
if {![llength $flops]} {
    error "no scan flops in [$block getName]"
}

# The smallest domain comes first, so that only the largest is split between
# the two chains.
set sizes [lmap {name size} $domain_size {list $name $size}]
set domains [lmap pair [lsort -integer -index 1 $sizes] {lindex $pair 0}]

# ORDER
# Falling-edge flops come first in their domain, because a falling-edge flop
# may feed a rising-edge one on the same clock but not the reverse.
proc serpentine {records direction} {
    set count [llength $records]
    if {!$count} {
        return {}
    }
    set sorted [lsort -real -index 3 -$direction $records]
    set along [expr {max(abs([lindex $sorted end 3] - [lindex $sorted 0 3]), $::dbu)}]
    set depths [lsort -real [lmap record $records {lindex $record 4}]]
    set depth [expr {max([lindex $depths end] - [lindex $depths 0], $::dbu)}]
    # Strips hold equal counts. Their number, even so that the walk ends at the
    # port edge, balances the run down each strip against the steps across it.
    set strips [expr {2 * max(1, int(ceil(sqrt($count * $along / (3.0 * $depth)) / 2)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set inward [expr {$strip % 2 ? "decreasing" : "increasing"}]
        lappend order {*}[lsort -real -index 4 -$inward [lrange $sorted $first $last]]
    }
    return $order
}

proc chain_order {records direction} {
    set order {}
    foreach domain $::domains {
        foreach edge {L H} {
            set group [lmap record $records {expr {[lindex $record 1] eq $domain && [lindex $record 2] eq $edge ? $record : [continue]}}]
            lappend order {*}[serpentine $group $direction]
        }
    }
    return $order
}

proc direction {chain} {
    set start [lindex [position {*}[pin_center "scan_in\[$chain\]"]] 0]
    set end [lindex [position {*}[pin_center "scan_out\[$chain\]"]] 0]
    return [expr {$start <= $end ? "increasing" : "decreasing"}]
}

# SPLIT
# The whole level is ordered once and cut in half, then each half is ordered
# again from its own ports.
set all [chain_order $flops [direction 0]]
set half [expr {([llength $all] + 1) / 2}]
set chains [list \
    [chain_order [lrange $all 0 [expr {$half - 1}]] [direction 0]] \
    [chain_order [lrange $all $half end] [direction 1]]]

# STITCH
# The first SI takes the scan_in net, each later SI the QN net of the flop
# before it. Between domains whose clocks trigger on the same edge a lockup
# latch on the launching flop's clock holds QN through the high phase (the low
# phase for a falling-edge flop), which covers the skew between the two trees
# in shift. A falling edge into a rising edge needs none.
# TRANSMIT LAUNCH FLOPS
# The QN of a transmit launch flop sets the data edge against the forwarded
# clock at the pin, so its chain link leaves through a buffer placed at the
# flop rather than loading QN with the wire to the next flop.
set launch_flops [dict create]
if {[llength $launch_ports]} {
    foreach cell [get_fanin -to [get_ports $launch_ports] -startpoints_only -only_cells] {
        dict set launch_flops [sta::sta_to_db_inst $cell] 1
    }
}

proc place_at {inst master name} {
    set new [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lassign [$inst getLocation] x y
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    return $new
}

proc link_from {inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    if {[dict exists $::launch_flops $inst]} {
        set buffer [place_at $inst BUFx2_ASAP7_75t_R ${name}_buffer]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_buffer_y]
        [$buffer findITerm Y] connect $net
        incr ::buffers
    }
    return $net
}

set lockups [dict create]
set buffers 0
set elements [dict create]
for {set chain 0} {$chain < 2} {incr chain} {
    set order [lindex $chains $chain]
    if {![llength $order]} {
        error "chain $chain is empty"
    }

    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $net
    }

    dict set lockups $chain {}
    dict set elements $chain {}
    set previous {}
    set index 0
    foreach record $order {
        lassign $record inst domain edge
        if {[llength $previous]} {
            lassign $previous launch launch_domain launch_edge
            if {$launch_edge eq "H" && $edge eq "L"} {
                error "chain $chain: rising-edge [$launch getName] feeds falling-edge [$inst getName]"
            }
            set net [link_from $launch "scan_chain${chain}_link$index"]
            if {$domain ne $launch_domain && $edge eq $launch_edge} {
                set name "scan_chain${chain}_lockup[llength [dict get $lockups $chain]]"
                set master [expr {$edge eq "H" ? "DLLx1_ASAP7_75t_R" : "DHLx1_ASAP7_75t_R"}]
                set latch [place_at $launch $master $name]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                set net [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $net
                dict lappend lockups $chain $latch
                dict lappend elements $chain $latch
            }
        }
        [$inst findITerm SI] connect $net
        dict lappend elements $chain $inst
        set previous $record
        incr index
    }

    # SCAN OUT
    # The port is tied low until now, through its port buffer. The tie cell and
    # its net give way to the last flop's link.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not tied off, so the chains may be stitched already"
    }
    set loads [concat [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}] [$net getBTerms]]
    if {[llength $loads] != 1} {
        error "the tie cell of scan_out\[$chain\] drives [llength $loads] loads"
    }
    set tie [$driver getInst]
    set chain_end [link_from [lindex $order end 0] "scan_chain${chain}_out"]
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $chain_end
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

# Every scan flop must now have its SI connected.
foreach record $flops {
    set net [[[lindex $record 0] findITerm SI] getNet]
    if {$net eq "NULL"} {
        error "scan flop [[lindex $record 0] getName] is on no chain"
    }
}

# PORT BUFFERS
# The chain ends now meet their ports, and every port gets a buffer of its
# own, as at placement.
foreach chain {0 1} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set name [string map {[ _ ] {}} $port]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
            -buffer_name ${name}_buffer -net_name ${name}_buffered
    }
}

# REPAIR
# The links add wire to QN nets and to the scan ports that placement never saw.
# As at placement, the case analysis of scan_mode is lifted for repair_design,
# which would otherwise skip every net it holds constant.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
source flow/constraints.tcl
repair_timing -setup -repair_tns 100

# PLACEMENT OF NEW CELLS
detailed_placement
optimize_mirroring
check_placement -verbose

launch_flops_to_slvt $launch_ports

# SUPPLIES OF NEW CELLS
global_connect

# CHAIN REPORT
# The wire estimate is the Manhattan length from scan_in through every flop and
# latch to scan_out.
set lines [list [format "%-5s %-11s %-12s %6s %7s %7s %9s  %s" chain scan_in scan_out flops changes lockups wire_um domains]]
for {set chain 0} {$chain < 2} {incr chain} {
    set points [list [pin_center "scan_in\[$chain\]"]]
    foreach inst [dict get $elements $chain] {
        lappend points [center $inst]
    }
    lappend points [pin_center "scan_out\[$chain\]"]
    set wire 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }

    set order [lindex $chains $chain]
    set chain_domains {}
    foreach record $order {
        if {[lindex $chain_domains end] ne [lindex $record 1]} {
            lappend chain_domains [lindex $record 1]
        }
    }
    lappend lines [format "%-5d %-11s %-12s %6d %7d %7d %9.1f  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
        [llength $order] [expr {[llength $chain_domains] - 1}] [llength [dict get $lockups $chain]] \
        [expr {$wire / double($dbu)}] $chain_domains]
}

# NON-SCAN FLOPS
# Only the synchronizers and the spare flops may stay out of the chains: a
# synchronizer's first stage must not end a chain, and a spare flop has its
# clock and data tied until a metal-only change wires it in.
set plain {}
set synchronizers 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [regexp {^(SDF|ICG|DHL|DLL)} $name]} {
        continue
    }
    lappend plain $inst
    if {[regexp {\.(\w+)(\\?\[\d+\\?\])?\$[^.]*$} [$inst getName] -> register] && $register in $synchronizer_registers} {
        incr synchronizers
    } elseif {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        error "flop [$inst getName] is neither a synchronizer nor a spare, and is in no chain"
    }
}
lappend lines "" "transmit launch flops with a buffered link $buffers"
lappend lines "non-scan flops [llength $plain], synchronizers $synchronizers, spare flops $spare_flops (clock and data tied, on no tree)"
foreach inst $plain {
    lappend lines "  [$inst getName] [[$inst getMaster] getName]"
}
set report [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db $::env(OUTPUT_DB)
