# REGISTER AIM
# The mean arrival of the lanes' own registers: the trunk's mean arrival at
# the lane pins plus the mean latency that the lane's views give at SS.
# Memories and the lanes' timing views are left out of a clock's mean
# register arrival.
proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {[get_property $cell is_memory] || [get_property $cell ref_name] eq "dpd_lane"} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc lane_internal_latency {} {
    set latency_file [open $::lane_views/dpd_lane.clock]
    set fields [gets $latency_file]
    close $latency_file
    if {[lindex $fields 0] ne "core_clk" || ![string is double -strict [lindex $fields 1]]} {
        error "no core_clk latency in $::lane_views/dpd_lane.clock"
    }
    return [lindex $fields 1]
}

proc register_aim {} {
    set lane_arrival 0.0
    set lane_pins [get_pins u_lane*/core_clk]
    foreach pin $lane_pins {
        set lane_arrival [expr {$lane_arrival + [get_property $pin arrival_max_rise]}]
    }
    set lane_arrival [expr {$lane_arrival / [llength $lane_pins]}]
    set aim [expr {$lane_arrival + [lane_internal_latency]}]
    puts [format "lane pins %.1f ps, lane registers %.1f ps" $lane_arrival $aim]
    return $aim
}
