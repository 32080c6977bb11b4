# REGION CHECK
# The held route does not see every rule against special wiring (corner
# spacing among them), so each splice is checked where it landed. The router's
# checker runs in the routed nets' region (REGION_FILE), once on the guided
# database and once on the spliced one, each in a session of its own: a
# second check in one session read stale wiring. With BEFORE_FILE given, a
# marker not found there is new. The router does not hold routed wires to
# the corner spacing rule against special wiring, and in the trials it left
# such markers between routed nets too, so a new corner spacing marker at a
# routed corner gives a blockage over its gap for the next round
# (NEW_BLOCKAGES_FILE), and the routed nets at it are routed again there
# (RIPUP_FILE). The held nets that other new markers name are written
# to BLOCKING_FILE for the next round to release. Other new markers between
# routed nets alone are counted: the router ended clean on them, and
# sign-off's routing check judges them.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set region [string trim [read [open $::env(REGION_FILE)]]]
drt::check_drc -box $region -output_file $::env(MARKERS_FILE) -marker_name eco_region

# A report's markers, each as its type, its sorted sources and its box.
proc read_markers {file} {
    set markers {}
    foreach line [split [read [open $file]] \n] {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set marker [list $type]
        } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
            lappend marker [lsort $sources]
        } elseif {[regexp {^bbox = (.*)$} $line -> box]} {
            lappend marker $box
            lappend markers $marker
        } elseif {$line ne ""} {
            error "unread line in $file: $line"
        }
    }
    return $markers
}
set after [read_markers $::env(MARKERS_FILE)]
puts "Region markers: [llength $after]"
if {[info exists ::env(BEFORE_FILE)]} {
    set routed {}
    foreach file [list $::env(NETS_FILE) $::env(RELEASED_FILE)] {
        foreach name [split [string trim [read [open $file]]] \n] {
            dict set routed $name 1
        }
    }
    set before [read_markers $::env(BEFORE_FILE)]
    set units [$block getDbUnitsPerMicron]
    set blocking {}
    set blockages {}
    set ripup {}
    set added 0
    set alone 0
    foreach marker $after {
        if {$marker in $before} {
            continue
        }
        incr added
        puts "New marker: $marker"
        lassign $marker type sources box
        set held {}
        set nets 0
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"
                && [[$block findNet $name] getSigType] ni {POWER GROUND}} {
                incr nets
                if {![dict exists $routed $name]} {
                    lappend held $name
                }
            }
        }
        if {$type eq "Corner Spacing" && [llength $sources] == 2 && $nets == 2 && [llength $held] < 2
            && [regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box -> x0 y0 x1 y1 layer]} {
            # The gap at a routed corner is blocked in the next round, and the
            # routed nets at it are routed again around the blockage.
            lappend blockages [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
            foreach source $sources {
                regexp {^net:(.+)$} $source -> name
                if {[dict exists $routed $name]} {
                    dict set ripup $name 1
                }
            }
        } elseif {![llength $held]} {
            incr alone
        } else {
            foreach name $held {
                dict set blocking $name 1
            }
        }
    }
    set out [open $::env(BLOCKING_FILE) w]
    puts -nonewline $out [join [dict keys $blocking] \n]
    close $out
    set out [open $::env(NEW_BLOCKAGES_FILE) w]
    puts -nonewline $out [join $blockages \n]
    close $out
    set out [open $::env(RIPUP_FILE) w]
    puts -nonewline $out [join [dict keys $ripup] \n]
    close $out
    puts "Splice markers: $added, held nets in them: [dict size $blocking], corners blocked: [llength $blockages]"
    puts "New markers between routed nets alone: $alone"
}
