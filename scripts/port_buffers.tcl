# PORT BUFFERS ACROSS THE HIERARCHY
# Every port of the top that switches must meet a buffer: an input drives the
# input of one buffer and nothing else, an output is driven by the output of
# one buffer and loads nothing else. The receive and transmit ports are wired
# to lane pins, and the lane buffers each of its ports, but sign-off reads the
# lane as a hardened block and sees no cell there. This check links the top's
# and the lane's final netlists, so a port's net is followed into the lane to
# its leaf pins, and judges every port of the top so.
#
#   NETLISTS="lane.v top.v" TOP=redwing_dpd SDC=top.sdc PLATFORM_DIR=... sta -no_splash -exit scripts/port_buffers.tcl
#
# Clock inputs and inputs held by case analysis in the functional SDC (SDC)
# are left out, as sign-off leaves them. A port with no leaf pin at all (an
# unread input, an output tied to a constant) does not switch, and is listed
# as such. One line per port that fails, then
# RESULT port_buffers checked failed PASS|FAIL.

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set platform [required_env PLATFORM_DIR]
set top [required_env TOP]
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach netlist [required_env NETLISTS] {
    if {![file readable $netlist]} {
        error "cannot read $netlist"
    }
    read_verilog $netlist
}
link_design $top

# The functional constraints give the clocks and the inputs held by case
# analysis. Neither kind is judged, as sign-off judges neither: a clock input
# meets its clock mux at the pin, and a held input does not switch.
set ::clock_tree_built 0
read_sdc [required_env SDC]
set held {}
set sdc_text [read [open $::env(SDC)]]
foreach {line ports} [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $sdc_text] {
    foreach port [get_ports $ports] {
        lappend held [get_full_name $port]
    }
}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [lmap p [all_inputs -no_clocks] {get_full_name $p}]} {
        lappend held [get_full_name $port]
    }
}

proc is_buffer {pin} {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {![llength $lib_cell]} {
        return 0
    }
    return [get_property $lib_cell is_buffer]
}

set checked 0
set failed 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $held} {
        continue
    }
    incr checked
    set direction [get_property $port direction]
    # The leaf pins on the port's net, one pin level away through the
    # hierarchy: its loads for an input, its drivers and loads for an output.
    # For an output, the other loads are found from its driver.
    if {$direction eq "input"} {
        set leaves [get_fanout -from $port -flat -pin_levels 1]
    } else {
        set leaves [get_fanin -to $port -flat -pin_levels 1]
        foreach driver $leaves {
            if {[get_full_name $driver] ne $name} {
                set leaves [concat $leaves [get_fanout -from $driver -flat -pin_levels 1]]
            }
        }
    }
    set unique [dict create]
    foreach pin $leaves {
        if {[get_full_name $pin] ne $name} {
            dict set unique [get_full_name $pin] $pin
        }
    }
    set leaves [dict values $unique]
    set problem ""
    if {![llength $leaves]} {
        puts "NOTE $name: no leaf pin, does not switch"
        incr checked -1
        continue
    } elseif {$direction eq "input"} {
        if {[llength $leaves] != 1} {
            set problem "[llength $leaves] leaf pins"
        } elseif {![is_buffer [lindex $leaves 0]]} {
            set problem "drives [get_full_name [lindex $leaves 0]], not a buffer"
        }
    } elseif {$direction eq "output"} {
        set drivers {}
        set loads {}
        foreach pin $leaves {
            if {[get_property $pin direction] eq "output"} {
                lappend drivers $pin
            } else {
                lappend loads $pin
            }
        }
        if {[llength $drivers] != 1 || [llength $loads]} {
            set problem "[llength $drivers] drivers and [llength $loads] other loads"
        } elseif {![is_buffer [lindex $drivers 0]]} {
            set problem "driven by [get_full_name [lindex $drivers 0]], not a buffer"
        }
    } else {
        set problem "direction $direction"
    }
    if {$problem ne ""} {
        puts "FAIL $name: $problem"
        incr failed
    }
}
set verdict [expr {$checked > 0 && $failed == 0 ? "PASS" : "FAIL"}]
puts "RESULT port_buffers $checked $failed $verdict"
if {$verdict ne "PASS"} {
    exit 1
}
