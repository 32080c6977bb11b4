# CLOCK BRANCHES AND THEIR AIMS
# The branches that the top balances by hand: the register tree and the
# cfg_clk tree, each aimed at the lanes' mean register arrival, and each SRAM
# clock pin, aimed sram_clock_lead before it. A branch is named with the net
# below its chain of delay and branch buffers, and how its arrival is read.
source flow/redwing_dpd/clock_aim.tcl

# A branch counts in a round's miss beyond the specification's 30 ps less
# 5 ps, for the difference between this session's aim and the flat figure.
set branch_tolerance 25.0

# A BUFx4's delay in ps at SS with 10 ps of slew and 5.76 fF, and its delay
# at FF over that at SS, by flavour, from the kit's Liberty.
set flavour_delays {R 41.2 L 32.4 SL 27.4}
set flavour_ratios {R 0.54 L 0.585 SL 0.62}

# The lane's mean register latency against the slew at its clock pin, from
# its views at SS or FF, as {slew latency} pairs in ps by rising slew.
proc lane_latency_table {corner} {
    set path $::lane_views/[dict get {SS dpd_lane.clock_slew FF dpd_lane_FF.clock_slew} $corner]
    set stream [open $path]
    set table {}
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 3 || [lindex $line 0] ne "core_clk"
                || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
            close $stream
            error "$path: cannot read '$line'"
        }
        lappend table [lrange $line 1 2]
    }
    close $stream
    if {[llength $table] < 2} {
        error "$path holds [llength $table] slews, not two or more"
    }
    return [lsort -real -index 0 $table]
}

# Linear between the table's slews; a slew outside them is an error.
proc latency_at {table slew} {
    foreach lower [lrange $table 0 end-1] upper [lrange $table 1 end] {
        lassign $lower slew_0 latency_0
        lassign $upper slew_1 latency_1
        if {$slew >= $slew_0 && $slew <= $slew_1} {
            return [expr {$latency_0 + ($slew - $slew_0) * ($latency_1 - $latency_0) / ($slew_1 - $slew_0)}]
        }
    }
    error "a slew of $slew ps at a lane's clock pin lies outside the lane's table"
}

# The lanes' mean register arrival, each lane pin's arrival plus the lane's
# latency at that pin's slew. With SS and FF loaded, arrivals are SS's.
proc eco_register_aim {corner} {
    set table [lane_latency_table $corner]
    set sum 0.0
    set pins [get_pins u_lane*/core_clk]
    foreach pin $pins {
        set slew [get_property $pin slew_max_rise]
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival + [latency_at $table $slew]}]
        puts [format "%s: %.1f ps with a slew of %.1f ps" [get_full_name $pin] $arrival $slew]
    }
    set aim [expr {$sum / [llength $pins]}]
    puts [format "lane registers %.1f ps" $aim]
    return $aim
}

proc eco_clock_branches {{corner SS}} {
    set block [ord::get_db_block]
    set aim [eco_register_aim $corner]
    set branches {}
    foreach {net_name clock} {core_registers_clock core_clk cfg_clock cfg_clk} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "no clock branch net $net_name"
        }
        lappend branches [list $net_name $net [list mean_register_arrival [get_clocks $clock]] $aim]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} {
            set name [$inst getName]
            lappend branches [list [string map {. _} $name] [[$inst findITerm clk] getNet] \
                [list get_property [get_pins $name/clk] arrival_max_rise] [expr {$aim - $::sram_clock_lead}]]
        }
    }
    return $branches
}

# The flavours of a master, slowest first.
proc eco_flavours {master} {
    return [lmap suffix {R L SL} {regsub {_(R|L|SL)$} $master _$suffix}]
}

# The delay and branch buffers in line above a net, nearest first.
proc eco_chain {net} {
    set chain_masters [concat [eco_flavours $::delay_buffer] [eco_flavours $::sram_branch_buffer]]
    set cells {}
    while {[set driver [$net getFirstOutput]] ne "NULL" && [[[$driver getInst] getMaster] getName] in $chain_masters} {
        lappend cells [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $cells
}

# The mean delay of a delay buffer in the branch's chain, input to output,
# late, or delay_step where the chain has none.
proc buffer_delay {net} {
    set flavours [eco_flavours $::delay_buffer]
    set delays {}
    foreach inst [eco_chain $net] {
        if {[[$inst getMaster] getName] in $flavours} {
            set name [$inst getName]
            lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise]
                - [get_property [get_pins $name/A] arrival_max_rise]}]
        }
    }
    if {![llength $delays]} {
        return $::delay_step
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
