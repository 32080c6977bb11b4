if {![info exists flat_session]} {
    source scripts/sta_load.tcl
}
set results {}
set failures 0
if {$mode ne "func"} {
    error "clock figures are taken in func mode, not $mode"
}
if {$ideal_clocks} {
    error "clock figures need the built trees and their parasitics, and IDEAL_CLOCKS is set"
}
set report_dir [required_env REPORT_DIR]
file mkdir $report_dir

# TARGETS
# The specification's limits in ps. The cfg_clk offset is of its mean
# arrival against that of the core_clk registers. The SRAM clock pins are
# aimed at sram_clock_lead before that mean and are held to it within
# sram_offset_limit. They are core_clk sinks, so they also count in the
# block's skew.
set insertion_limit 600
set block_skew_limit 100
set lane_skew_limit 80
set receive_skew_limit 25
set cfg_offset_limit 30
set sram_clock_lead 60
set sram_offset_limit 30

# Clock arrival at each pin, late, with the derate of the corner. Every sink is
# clocked on the rising edge, which is checked below.
proc arrivals {pins clock} {
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set clocks [lmap object [get_property $pin clocks] {get_name $object}]
        if {$clocks ne [list $clock]} {
            error "$name is clocked by {$clocks}, not $clock alone"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no clock arrival at $name"
        }
        dict set found $name $arrival
    }
    if {![dict size $found]} {
        error "no sink of $clock"
    }
    return $found
}

proc earliest {found} {
    return [tcl::mathfunc::min {*}[dict values $found]]
}

proc latest {found} {
    return [tcl::mathfunc::max {*}[dict values $found]]
}

proc mean {found} {
    return [expr {[tcl::mathop::+ {*}[dict values $found]] / double([dict size $found])}]
}

# SINKS
# Register clock pins by the clock that reaches each in this mode, with clock
# gates and SRAMs left out. all_registers follows both inputs of a clock mux,
# so the clock at each pin is taken from the timer instead.
foreach cell [all_registers -fall_clock [all_clocks] -edge_triggered -cells] {
    if {![get_property $cell is_clock_gate]} {
        error "[get_full_name $cell] is clocked on a falling edge, which these figures do not cover"
    }
}
set register_pins [dict create]
foreach cell [all_registers -cells] {
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        set clocks [lmap object [get_property $pin clocks] {get_name $object}]
        if {[llength $clocks] > 1} {
            error "[get_full_name $pin] is clocked by {$clocks}"
        }
        dict lappend register_pins $clocks $pin
    }
}

proc clocked_by {clock} {
    if {![dict exists $::register_pins $clock]} {
        error "no register is clocked by $clock"
    }
    return [dict get $::register_pins $clock]
}

# CORE_CLK OVER BOTH LEVELS
set registers [arrivals [clocked_by core_clk] core_clk]
set memory_pins {}
foreach memory [get_cells -hierarchical -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            lappend memory_pins $pin
        }
    }
}
if {[llength $memory_pins] != 10} {
    error "[llength $memory_pins] SRAM clock pins on core_clk, not 10"
}
set memories [arrivals $memory_pins core_clk]
set sinks [dict merge $registers $memories]

result core_clk_insertion_ps [latest $sinks] max $insertion_limit
result core_clk_skew_ps [expr {[latest $sinks] - [earliest $sinks]}] max $block_skew_limit
result core_clk_sinks [dict size $sinks]
result core_clk_earliest_ps [earliest $sinks]
result core_clk_register_skew_ps [expr {[latest $registers] - [earliest $registers]}]
result core_clk_register_sinks [dict size $registers]
result core_clk_register_earliest_ps [earliest $registers]
result core_clk_register_latest_ps [latest $registers]
result core_clk_register_mean_ps [mean $registers]
set sram_aim [expr {[mean $registers] - $sram_clock_lead}]
dict for {pin arrival} $memories {
    set memory [file dirname $pin]
    result core_clk_at_${memory}_ps $arrival
    result core_clk_at_${memory}_offset_ps [expr {$arrival - $sram_aim}] max $sram_offset_limit
    result core_clk_at_${memory}_offset_ps [expr {$arrival - $sram_aim}] min -$sram_offset_limit
}

# CORE_CLK IN EACH LANE
set top_registers $registers
foreach lane $lanes {
    set lane_registers [dict filter $registers key u_lane$lane/*]
    set top_registers [dict remove $top_registers {*}[dict keys $lane_registers]]
    if {![dict size $lane_registers]} {
        error "no core_clk register in u_lane$lane"
    }
    result lane${lane}_core_clk_insertion_ps [latest $lane_registers]
    result lane${lane}_core_clk_skew_ps [expr {[latest $lane_registers] - [earliest $lane_registers]}] max $lane_skew_limit
}
result top_core_clk_skew_ps [expr {[latest $top_registers] - [earliest $top_registers]}]

# CFG_CLK AGAINST CORE_CLK
set configuration [arrivals [clocked_by cfg_clk] cfg_clk]
set offset [expr {[mean $configuration] - [mean $registers]}]
result cfg_clk_offset_ps $offset max $cfg_offset_limit
result cfg_clk_offset_ps $offset min -$cfg_offset_limit
result cfg_clk_skew_ps [expr {[latest $configuration] - [earliest $configuration]}]

# RX_CLK AT THE CAPTURE FLOPS
# The flops that the receive pins feed, 16 I, 16 Q and valid in each lane.
foreach lane $lanes {
    set ports [get_ports "rx${lane}_i\[*\] rx${lane}_q\[*\] rx${lane}_valid"]
    set capture [get_fanout -from $ports -endpoints_only -only_cells -flat]
    if {[llength $capture] != 33} {
        error "rx${lane} pins feed [llength $capture] flops, not 33"
    }
    set clock_pins [get_pins -of_objects $capture -filter "is_register_clock == 1"]
    set receive [arrivals $clock_pins rx${lane}_clk]
    result lane${lane}_rx_clk_insertion_ps [latest $receive]
    result lane${lane}_rx_clk_skew_ps [expr {[latest $receive] - [earliest $receive]}] max $receive_skew_limit
}

# SUMMARY
set summary [open $report_dir/clock_figures_$corner.results w]
puts $summary [join $results \n]
close $summary
if {$failures} {
    error "clock figures at $corner: $failures figures fail"
}
puts "clock figures at $corner: PASS"
