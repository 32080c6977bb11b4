proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# OpenSTA reports an unmatched name or an unknown cell as a warning only, so
# the messages of such a command are kept and searched.
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $text
        return -options $options $result
    }
    return $text
}

# One line for each figure, in the fields RESULT mode corner name value kind
# limit verdict, where kind is max, min or info. A missing value fails.
proc result {name value {kind info} {limit -}} {
    if {$value eq ""} {
        set verdict FAIL
        set value none
    } elseif {$kind eq "max"} {
        set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    } elseif {$kind eq "min"} {
        set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
    } else {
        set verdict -
    }
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.2f $value]
    }
    set line "RESULT $::mode $::corner $name $value $kind $limit $verdict"
    puts $line
    lappend ::results $line
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

# Slack and delay from the timer's seconds, empty where nothing was timed.
proc ps {seconds} {
    if {$seconds eq "" || abs($seconds) > 1.0} {
        return ""
    }
    return [expr {$seconds * 1e12}]
}

# SCAN FLOPS' DATA INPUTS IN SHIFT
# The kit's mux-D scan flop SDFH stores on QN the function
# (!D*!SE)+(!D*!SI)+(SE*!SI), which is !SI with SE at 1, so its D input then
# carries nothing into the flop. Of the endpoints that each given port
# reaches, this lists every one that is not such a D input with its flop's SE
# held at 1 by the session's case analysis, and every port that reaches no
# endpoint.
proc unheld_data_ends {ports} {
    set unheld {}
    foreach port $ports {
        set port_name [get_full_name $port]
        set ends [get_fanout -from $port -endpoints_only -flat]
        if {![llength $ends]} {
            lappend unheld "$port_name reaches no endpoint"
            continue
        }
        foreach end $ends {
            set name [get_full_name $end]
            if {[llength [get_ports -quiet $name]] || [catch {get_cells -of_objects $end} cell]} {
                lappend unheld "$port_name reaches the port $name"
                continue
            }
            set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
            if {![string match SDFH* [get_property $cell ref_name]] || [get_property $end lib_pin_name] ne "D"} {
                lappend unheld "$port_name reaches $name, not the D input of an SDFH scan flop"
            } elseif {[sta::pin_sim_logic_value $enable] ne "1"} {
                lappend unheld "$port_name reaches $name, whose flop's SE is not held at 1"
            }
        }
    }
    return $unheld
}
