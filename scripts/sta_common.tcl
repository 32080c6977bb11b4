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
