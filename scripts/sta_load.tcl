source scripts/sta_common.tcl

# SESSION
set corner [required_env CORNER]
if {$corner ni {SS FF}} {
    error "CORNER is $corner, not SS or FF"
}
set mode [required_env MODE]
if {$mode ni {func shift}} {
    error "MODE is $mode, not func or shift"
}
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
required_env PLATFORM_DIR

# LIBERTY
# The flow's own set for the corner. Its message filter is an OpenROAD command.
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}
set macro_libs [list \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib]
source flow/libraries.tcl

# NETLISTS
# The lane's netlist comes first, so that the top links its eight instances to
# it. Only physical cells may stay without a timing view.
read_verilog [readable_file [required_env LANE_NETLIST]]
read_verilog [readable_file [required_env TOP_NETLIST]]
set link_messages [captured {link_design redwing_dpd}]
foreach {line cell} [regexp -all -inline -line {module (\S+) not found} $link_messages] {
    if {![string match TAPCELL_* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
        error "no timing view or netlist for $cell"
    }
}

set lanes {0 1 2 3 4 5 6 7}
set lane_sizes {}
foreach lane $lanes {
    set instance [get_cells -quiet u_lane$lane]
    if {![llength $instance] || ![get_property $instance is_hierarchical]} {
        error "u_lane$lane is not linked to the lane netlist"
    }
    lappend lane_sizes [llength [get_cells u_lane$lane/*]]
}
if {[llength [lsort -unique $lane_sizes]] != 1} {
    error "the lanes differ in size: $lane_sizes cells"
}

# CONSTRAINTS
# Clocks are propagated through the built trees. IDEAL_CLOCKS=1 keeps them
# ideal and reads no parasitics, which serves placed data only.
set ::clock_tree_built [expr {!$ideal_clocks}]
set sdc constraints/redwing_dpd_$mode.sdc
set sdc_messages [captured {read_sdc [readable_file $sdc]}]
puts -nonewline $sdc_messages
if {[regexp -line {^Warning \d+: .* not found\.$} $sdc_messages unmatched]} {
    error "$sdc: $unmatched"
}

# LANE CROSSINGS
# The top's constraints see each lane through its timing view, which holds no
# path between rx_clk and core_clk. Flat, the elastic buffer's crossings are
# bounded to one period with no hold check, as the lane's own constraints do,
# because the two clocks have an unknown phase.
if {$mode eq "func"} {
    foreach lane $lanes {
        set receive [get_clocks rx${lane}_clk]
        set_max_delay -ignore_clock_latency 904.22 -from $receive -to [get_clocks core_clk]
        set_max_delay -ignore_clock_latency 904.22 -from [get_clocks core_clk] -to $receive
        set_false_path -hold -from $receive -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to $receive
    }

    # The lanes' chains start on rx_clk flops, so the scan enable and chain
    # inputs reach them too. They are static in functional mode, and the
    # lane's own constraints give those paths five periods, as the top's give
    # their paths to core_clk flops.
    foreach lane $lanes {
        set_max_delay -ignore_clock_latency [expr {5 * 904.22}] -from [get_ports {scan_en scan_in[*]}] \
            -to [get_clocks rx${lane}_clk]
    }
}

# FORWARDED CLOCKS
# The tied-high enable of each tx clock gate is declared unknown. The kit's
# gate carries the rising edge only in its unconditional arc, which the timer
# drops while ENA is held at 1, and txN_clk would then get no latency at its
# pin. check_setup then lists that ENA pin as unconstrained, so the pins are
# kept in forwarded_enables for flat timing to leave out.
set forwarded_enables {}
proc tied_high {pin} {
    set tie [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    return [expr {[llength $tie] == 1 && [string match TIEHI* [get_property $tie ref_name]]}]
}
if {$mode eq "func"} {
    foreach lane $lanes {
        set gates {}
        foreach cell [get_fanin -to [get_ports tx${lane}_clk] -flat -only_cells -trace_arcs all] {
            if {[get_property $cell is_clock_gate]} {
                lappend gates $cell
            }
        }
        if {[llength $gates] != 1} {
            error "tx${lane}_clk passes [llength $gates] clock gates, not one"
        }
        set enable [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
        if {![tied_high $enable]} {
            error "[get_full_name $enable] is not tied high"
        }
        set_logic_dc $enable
        lappend forwarded_enables [get_full_name $enable]
    }
} else {
    # In shift mode the scan enable holds every gate's SE at 1, which stops
    # the rising edge in the same way, and 8,704 lane registers were left
    # unclocked (run 18). Each gate's SE, and an enable tied high, is
    # declared unknown too; both are static in shift mode.
    foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
        foreach pin [get_pins -of_objects $gate] {
            set lib_pin [get_property $pin lib_pin_name]
            if {$lib_pin eq "SE" || ($lib_pin eq "ENA" && [tied_high $pin])} {
                set_logic_dc $pin
                lappend forwarded_enables [get_full_name $pin]
            }
        }
    }
    if {![llength $forwarded_enables]} {
        error "no clock gate's test input found for shift mode"
    }
}

# RECEIVE INPUTS IN SHIFT
# The lanes' own shift constraints time each receive input against the
# lane's registers. Flat, the top's constraints put it at the top's mean
# arrival, about 140 ps before the lanes' receive flops take the shifted
# clock, and their D inputs then missed hold by 61.5 ps at SS (run 22). In
# shift those D inputs carry nothing. unheld_data_ends proves, on this
# session's netlists and case analysis, that every receive input ends only
# on D inputs of scan flops whose SE the mode holds at 1, and the paths from
# them are then false. Any other ending stops the session.
# The D inputs are then left without a check, and flat timing leaves them
# out of its count of unconstrained lane endpoints (held_receive_ends).
set held_receive_ends {}
if {$mode eq "shift"} {
    set receive_inputs [get_ports {rx*_i[*] rx*_q[*] rx*_valid}]
    set unheld [unheld_data_ends $receive_inputs]
    if {[llength $unheld]} {
        error "receive inputs in shift mode: [join $unheld {; }]"
    }
    set held_receive_ends [lmap pin [get_fanout -from $receive_inputs -endpoints_only -flat] {get_full_name $pin}]
    set_false_path -from $receive_inputs
    puts "shift mode: [llength $receive_inputs] receive inputs end only on held scan flops' D inputs, and their paths are false"
}

# PARASITICS
# Every loaded net must be annotated. A net left out would be timed as a bare
# pin load and look faster than it is.
if {$ideal_clocks} {
    set parasitics "none"
} else {
    set top_spef [readable_file [required_env TOP_SPEF]]
    set lane_spef [readable_file [required_env LANE_SPEF]]
    set spef_messages [captured {
        read_spef $top_spef
        foreach lane $lanes {
            read_spef -path u_lane$lane $lane_spef
        }
    }]
    puts -nonewline $spef_messages
    if {[regexp -line {^Warning \d+: .*$} $spef_messages mismatch]} {
        error "parasitics do not match the netlists: $mismatch"
    }
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "cannot read the parasitic annotation report"
    }

    # A driver whose net reaches no other pin (an unused input bit, a clock
    # tree's dummy load) has nothing to annotate.
    set unannotated {}
    set listed 0
    foreach line [split $annotation \n] {
        if {[string match "Found*" $line]} {
            set listed [regexp {Found \d+ unannotated} $line]
            continue
        }
        set name [string trim $line]
        if {!$listed || $name eq ""} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [sta::get_port_pin [get_ports $name]]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated] || $partial} {
        puts [join $unannotated \n]
        error "[llength $unannotated] loaded drivers without parasitics and $partial only partly annotated"
    }
    set parasitics "[file tail $top_spef] and [file tail $lane_spef] in [llength $lanes] lanes"
}

# PORT REFERENCES
# The top's constraints count each port budget from the register nearest the
# mean clock arrival at the top's own registers, as its sign-off sees them with
# the lanes and SRAMs as macros. Read flat, that mean takes in every lane
# register too, which sit later on the tree, and it was taken before the
# parasitics were read. Each referenced port delay is moved to the top
# register that the same rule picks here, with its clock and value kept.
set references {}
set moved_delays 0
if {!$ideal_clocks} {
    if {[info commands ::clock_arrival::latencies] eq "" || [info commands ::clock_arrival::at_vertex] eq ""} {
        error "$sdc did not load the mean arrival commands"
    }
    set memories [lsort -unique [lmap memory [get_cells -hierarchical -filter "is_memory == 1" *] {get_property $memory ref_name}]]
    set top_latencies {}
    dict for {clock pins} [::clock_arrival::latencies $memories] {
        dict for {pin corners} $pins {
            if {![string match {u_lane[0-9]/*} [sta::get_full_name $pin]]} {
                dict set top_latencies $clock $pin $corners
            }
        }
    }

    dict for {clock pins} $top_latencies {
        set times {}
        dict for {pin corners} $pins {
            dict for {analysis time} $corners {
                dict lappend times $analysis $time
            }
        }
        set means [dict map {analysis values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

        set ranked {}
        dict for {pin corners} $pins {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $clock]} {
                continue
            }
            set off 0
            dict for {analysis time} [dict get $rising $clock] {
                set off [expr {max($off, abs($time - [dict get $means $analysis]))}]
            }
            lappend ranked [list $off [sta::get_full_name $pin]]
        }
        if {[llength $ranked]} {
            set mean_ps [format %.1f [sta::time_sta_ui [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]]]
            dict set references $clock [list [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1] $mean_ps [dict size $pins]]
        }
    }

    # The constraints as read, with their reference pins
    set written [file tempfile written_name .sdc]
    close $written
    write_sdc -digits 6 $written_name
    set stream [open $written_name]
    set lines [split [read $stream] \n]
    close $stream
    file delete $written_name

    set replaced {}
    foreach line $lines {
        if {![string match {set_*put_delay *-reference_pin *} $line]} {
            continue
        }
        if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            error "cannot read the port delay $line"
        }
        if {![dict exists $references $clock]} {
            error "no register of the top's own is clocked by $clock: $line"
        }
        set reference [lindex [dict get $references $clock] 0]
        eval [string map [list "{$pin}" "{$reference}"] $line]
        dict set replaced $clock $pin 1
        incr moved_delays
    }
    dict for {clock pins} $replaced {
        lassign [dict get $references $clock] reference mean_ps count
        puts "$clock port delays against $reference, nearest the mean of $mean_ps ps over $count top registers, in place of [join [dict keys $pins] {, }]"
    }
}

# The timer's pin properties are read only after a full update. Asked for an
# arrival before one, OpenSTA crashes.
sta::worst_slack_cmd max

set flat_session [list $corner $mode]
puts "flat session: corner $corner, mode $mode, [expr {$ideal_clocks ? "ideal" : "propagated"}] clocks, parasitics $parasitics, [lindex $lane_sizes 0] cells in each lane, $moved_delays port delays moved to the top's own reference"
