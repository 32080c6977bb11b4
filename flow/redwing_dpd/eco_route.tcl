# ECO DETAILED ROUTE
# In run 35 the top's first ECO round stopped in detailed routing with
# DRT-1231 on the scan enable pin of a capture register, whose net the round
# had not touched. The net of each pin that the router names in DRT-1231
# loses its wires, and the route runs again, at most three times. A pin named
# a second time has every net of its cell lose its wires.
# The lane's ECO has not met it, so the retry is defined for the top alone.
rename detailed_route detailed_route_once

proc detailed_route {args} {
    set block [ord::get_db_block]
    set named [dict create]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route_once {*}$args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
        if {$attempt == 4 || ![llength $pins]} {
            error "detailed routing failed on attempt $attempt: $message"
        }
        foreach pin $pins {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                error "DRT-1231 names $pin, whose cell is not in the block"
            }
            if {[dict exists $named $pin]} {
                set iterms [$inst getITerms]
            } else {
                set iterms [list [$inst findITerm [file tail $pin]]]
                dict set named $pin 1
            }
            foreach iterm $iterms {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
                    odb::dbWire_destroy $wire
                    puts "ECO route: [$net getName] loses its wires, for $pin"
                }
            }
        }
    }
}
