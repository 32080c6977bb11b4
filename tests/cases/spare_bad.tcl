# Generates the bad database of the spare check from the lane's spared
# database (INPUT_DB) into OUTPUT_DB.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE OUTPUT IN USE
# The input nearest the inverter, on a gate that neither repair nor the flow
# holds, leaves its net for the inverter's output.
set inverter [$block findInst spare_c1_r2_inv0]
if {$inverter eq "NULL"} {
    error "spare_c1_r2_inv0 not found"
}
set output [$inverter findITerm Y]
lassign [$inverter getLocation] x y
set load NULL
set nearest Inf
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
    }
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
    if {$distance >= $nearest} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
                && $net ne "NULL" && ![$net isDoNotTouch]} {
            set load $iterm
            set nearest $distance
            break
        }
    }
}
if {$load eq "NULL"} {
    error "no logic input found for spare_c1_r2_inv0"
}

# The database refuses to rewire a dont_touch cell, so the inverter is
# released for the change.
$inverter setDoNotTouch 0
set net [$output getNet]
if {$net eq "NULL"} {
    set net [odb::dbNet_create $block spare_c1_r2_inv0_y]
    $output connect $net
}
$load disconnect
$load connect $net
$inverter setDoNotTouch 1
puts "spare_c1_r2_inv0 drives [[$load getInst] getName]/[[$load getMTerm] getName]"

# GROUP OFF ITS POINT
# The group moves 5 um east, past the grid tolerance of 3 um. From about 7 um
# on, the cells that it leaves behind are farther from every group than the
# lane's distance aim of 10 um, and the case would fail on distance too.
set shift [expr {round(5.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {[string match spare_c3_r5_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift}] $y
        incr moved
    }
}
if {$moved == 0} {
    error "group spare_c3_r5 not found"
}
puts "spare_c3_r5 moved [expr {$shift / double($dbu)}] um east, $moved cells"

write_db $::env(OUTPUT_DB)
