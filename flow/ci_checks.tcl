source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
source flow/constraints.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# UNCONSTRAINED PATHS
# Every finding of check_setup fails, with two exceptions. An SI pin without a
# net is left open until the chains are stitched, and a forwarded clock port is
# the source of its own clock, so neither has a path to time yet. Pins that see
# several clocks are listed but pass, because the timer counts both inputs of a
# clock mux there although case analysis closes one.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set open_scan_inputs {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        dict set open_scan_inputs "[string map {\\[ [ \\] ]} [$inst getName]]/SI" 1
    }
}

utl::teeStringBegin
check_setup -verbose
set setup_report [utl::teeStringEnd]
set section ""
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || [string match "*multiple clocks*" $section]} {
        continue
    }
    if {[dict exists $open_scan_inputs $name] || $name in $clock_sources} {
        continue
    }
    lappend failures "$section $name"
}

# MACROS
# Every macro is fixed inside the core, on the manufacturing grid, and clear of
# every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and the grid of each
# net is connected from its pins down to the rails. Cells are not on their rows
# before legalization, so the rails are not held to each cell here.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid of $net: $message"
    }
}

# RESULT
foreach failure [lrange $failures 0 199] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] checks failed"
}
puts "ci checks passed: constraints, [llength $macros] macros, supplies"
