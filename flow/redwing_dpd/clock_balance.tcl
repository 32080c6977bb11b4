# CLOCK ARRIVALS
# Every register of both levels is aimed at the mean arrival of the lanes'
# own registers, the trunk's arrival at a lane pin plus the mean latency that
# the lane's views give at SS. The top's register tree and the cfg_clk tree
# are delayed at their roots by a chain of buffers until their mean register
# arrival reaches it.
source flow/redwing_dpd/clock_aim.tcl

# Registers that the tree builder left far from their leaf buffers move to
# the nearest leaf of their tree before the trees are aimed.
source flow/redwing_dpd/clock_reach.tcl
move_far_sinks $leaf_reach

proc delay_root {net_name clock target} {
    if {[[ord::get_db_block] findNet $net_name] eq "NULL"} {
        error "no clock root net $net_name"
    }
    for {set stage 0} {$stage < 40} {incr stage} {
        estimate_parasitics -placement
        set arrival [mean_register_arrival [get_clocks $clock]]
        puts [format "%s: mean register arrival %.1f ps, aim %.1f ps" $net_name $arrival $target]
        if {$arrival > $target - $::delay_step / 2} {
            return
        }
        insert_buffer -buffer_cell $::delay_buffer -net [get_nets $net_name] \
            -buffer_name ${net_name}_delay_$stage -net_name ${net_name}_delayed_$stage
    }
    error "$net_name does not reach its aim in $stage delay buffers"
}

set target [register_aim]
delay_root core_registers_clock core_clk $target
delay_root cfg_clock cfg_clk $target

# SRAM CLOCK PINS
# Joined to register tree leaves by an estimate of their wire, the SRAM clock
# pins came 30 to 140 ps after the registers, and hold repair put 1,400
# buffers ahead of their inputs. Each SRAM now gets a branch of its own from
# the nearest of a few nets of known arrival, the lane trunk's last level for
# the coefficient SRAMs low in the band and the register tree's root for the
# capture SRAMs. Its first clock buffer stands beside that net's driver, so
# every trunk net carries the same added load, and delay buffers are added one
# at a time until the pin comes within a step of its aim, sram_clock_lead
# before the registers' aim. The lead takes part of the SRAM inputs' 50 ps
# hold time off the hold buffers, and a little of their ample setup slack.
estimate_parasitics -placement
set sram_target [expr {$target - $sram_clock_lead}]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set delay_master [$db findMaster $delay_buffer]

set last_level 0
foreach net [$block getNets] {
    if {[regexp {^trunk_(\d+)_\d+_clock$} [$net getName] -> level]} {
        set last_level [expr {max($last_level, $level)}]
    }
}
set sources {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match $sram_net_pattern $name] || [string match trunk_${last_level}_*_clock $name]} {
        set driver [$net getFirstOutput]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend sources [list $net $driver [get_property $pin arrival_max_rise]]
    }
}

proc branch_stage {master name input_net output_net location} {
    set buffer [odb::dbInst_create $::block $master $name]
    set held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    [$buffer findITerm A] connect $input_net
    $input_net setDoNotTouch $held
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

foreach pin $sram_pins {
    set memory [[$pin getInst] getName]
    set pin_xy [lrange [$pin getAvgXY] 1 2]

    # The branch ends just outside the SRAM's halo beside its clock pin. At
    # the pin itself, legalization moved the last buffer away, and it drove
    # 25 fF with 196 ps of slew.
    set box [[$pin getInst] getBBox]
    set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
    if {[lindex $pin_xy 0] < ([$box xMin] + [$box xMax]) / 2} {
        set pin_xy [list [expr {[$box xMin] - $clearance - [$delay_master getWidth]}] [lindex $pin_xy 1]]
    } else {
        set pin_xy [list [expr {[$box xMax] + $clearance}] [lindex $pin_xy 1]]
    }
    set best ""
    set best_distance 1e18
    foreach source $sources {
        lassign $source net driver arrival
        if {$arrival + 2 * $delay_step > $sram_target} {
            continue
        }
        set driver_xy [lrange [$driver getAvgXY] 1 2]
        set distance [expr {abs([lindex $pin_xy 0] - [lindex $driver_xy 0]) + abs([lindex $pin_xy 1] - [lindex $driver_xy 1])}]
        if {$distance < $best_distance} {
            set best $source
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clock net reaches $memory before [format %.1f $sram_target] ps"
    }
    lassign $best source_net driver

    # A branch gets a clock buffer every sram_branch_span, the last beside
    # the pin, since an SRAM clock pin loads 25 fF and the branch's wire would
    # not speed up with the corner like the registers' tree. At the fast
    # corner a capture SRAM at the end of one long wire was clocked 68 ps
    # after the registers. Delay buffers go ahead of the last clock buffer.
    # A net named after its driving buffer loses its parasitics in the timer,
    # which reads an SPEF node NET:N as pin N of that instance.
    set stem [string map {. _} $memory]_clock
    set driver_xy [lrange [$driver getAvgXY] 1 2]
    set repeaters [expr {max(1, int($best_distance / $dbu / $sram_branch_span))}]
    set input_net $source_net
    for {set index 0} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / $repeaters}]
        set location [list [expr {round([lindex $driver_xy 0] + $share * ([lindex $pin_xy 0] - [lindex $driver_xy 0]))}] \
            [expr {round([lindex $driver_xy 1] + $share * ([lindex $pin_xy 1] - [lindex $driver_xy 1]))}]]
        set output_net [odb::dbNet_create $block ${stem}_net_$index]
        $output_net setSigType CLOCK
        set last [branch_stage [$db findMaster $sram_branch_buffer] ${stem}_drive_$index $input_net $output_net $location]
        set last_input $input_net
        set input_net $output_net
    }
    $pin connect $output_net
    for {set stage 1} {$stage < 40} {incr stage} {
        estimate_parasitics -placement
        set arrival [get_property [get_pins $memory/clk] arrival_max_rise]
        if {$arrival > $sram_target - $delay_step / 2} {
            break
        }
        set delayed_net [odb::dbNet_create $block ${stem}_$stage]
        $delayed_net setSigType CLOCK
        [$last findITerm A] disconnect
        branch_stage $delay_master ${stem}_delay_$stage $last_input $delayed_net $pin_xy
        [$last findITerm A] connect $delayed_net
        set last_input $delayed_net
    }
    if {$stage == 40} {
        error "$memory does not reach its aim in 39 delay buffers"
    }
    puts [format "%s from %s through %d clock buffers and %d delay buffers, %.1f ps against %.1f ps" \
        $memory [$source_net getName] [expr {$repeaters + 1}] [expr {$stage - 1}] $arrival $sram_target]
}
