proc fail {message} {
    puts "eco_picture: $message"
    exit 1
}

# INPUTS
foreach variable {PICTURE_DB PICTURE_WIRING PICTURE_NETS PICTURE_BOXES} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach variable {PICTURE_DB PICTURE_WIRING PICTURE_NETS} {
    if {![file isfile $::env($variable)]} {
        fail "$variable $::env($variable) does not exist"
    }
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]

# USED SPARES
# Every cell that the wiring file connects must be in the database, and the
# spares among them are the used ones.
set file [open $::env(PICTURE_WIRING)]
set named {}
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[lindex $words 0] in {connect disconnect}} {
        lappend named [lindex $words 1]
    }
}
close $file
set used {}
set groups {}
foreach name [lsort -unique $named] {
    if {[$block findInst $name] eq "NULL"} {
        fail "no cell $name in $::env(PICTURE_DB)"
    }
    if {[regexp {^(spare_c[0-9]+_r[0-9]+)_} $name -> group]} {
        lappend used $name
        lappend groups $group
    }
}
if {$used eq {}} {
    fail "$::env(PICTURE_WIRING) uses no spare cell"
}

# TOUCHED NETS
set file [open $::env(PICTURE_NETS)]
set nets {}
set joined {}
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in $::env(PICTURE_DB)"
    }
    if {[$net getWire] eq "NULL"} {
        fail "net $name has no wiring in $::env(PICTURE_DB)"
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
        lappend joined [[$iterm getInst] getName]
    }
}
close $file
if {$joined eq {}} {
    fail "$::env(PICTURE_NETS) joins no cell"
}

# WINDOW
# The cells that the touched nets join, and 5 um around them.
set xs {}
set ys {}
foreach name [lsort -unique $joined] {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {5 * $units}]
set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set out [open $::env(PICTURE_BOXES) w]
puts $out "window $x0 $y0 $x1 $y1 $units"

proc inside {box} {
    return [expr {[$box xMax] > $::x0 && [$box xMin] < $::x1 && [$box yMax] > $::y0 && [$box yMin] < $::y1}]
}

# CELLS
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] || ![inside $box]} {
        continue
    }
    set name [$inst getName]
    if {$name in $used} {
        set kind used
    } elseif {[regexp {^(spare_c[0-9]+_r[0-9]+)_} $name -> group] && $group in $groups} {
        set kind group
    } elseif {$name in $joined} {
        set kind joined
    } else {
        set kind other
    }
    puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind"
    incr cells
}

# WIRES
# Segments only, since the vias would hide the turns at this scale.
set wires 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net $nets {
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || ![inside $shape]} {
                continue
            }
            puts $out "wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]"
            incr wires
        }
    }
    odb::delete_dbWirePathItr $paths
}
close $out

if {$cells == 0 || $wires == 0} {
    fail "the window ($x0 $y0) ($x1 $y1) holds $cells cells and $wires wire segments"
}
puts "eco_picture: window [expr {($x1 - $x0) / double($units)}] x [expr {($y1 - $y0) / double($units)}] um, $cells cells, $wires wire segments"
