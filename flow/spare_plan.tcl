# SPARE GROUP
# The group's cells in rows, each as kind and master. Gates are RVT like the
# logic around them; the buffer is LVT like the repair buffers.
proc spare_group_rows {} {
    return {
        {tie_low TIELOx1_ASAP7_75t_R tie_high TIEHIx1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
         buf BUFx4_ASAP7_75t_L nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R}
        {ao AO21x1_ASAP7_75t_R oa OA21x2_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R}
        {flop DFFASRHQNx1_ASAP7_75t_R}
    }
}

# The kinds that a complete group holds.
proc spare_kinds {} {
    set kinds {}
    foreach row [spare_group_rows] {
        foreach {kind master} $row {
            lappend kinds $kind
        }
    }
    return $kinds
}

# Inputs tied high: both NAND inputs, the OA-21's and the flop's set. Every
# other input is tied low, the flop's reset among them, so that the flop rests
# in reset with a known state.
proc spare_tie_high {kind pin} {
    return [expr {$kind in {nand oa} || ($kind eq "flop" && $pin eq "SETN")}]
}

proc spare_group_name {column row} {
    return spare_c${column}_r${row}
}

# GRID
# Grid points over the core as {column row x y}, x and y in database units.
proc spare_grid_points {block} {
    global spare_origin spare_pitch
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign $spare_origin ox oy
    lassign $spare_pitch px py
    set points {}
    for {set row 0} {($oy + $row * $py) * $dbu < [$core yMax]} {incr row} {
        for {set column 0} {($ox + $column * $px) * $dbu < [$core xMax]} {incr column} {
            lappend points [list $column $row [expr {round(($ox + $column * $px) * $dbu)}] [expr {round(($oy + $row * $py) * $dbu)}]]
        }
    }
    return $points
}

# The ports whose clock roots the groups keep clear of: the clock ports of
# clock_root_ports and pin_loads.
proc spare_clock_root_ports {} {
    set ports {}
    foreach name {clock_root_ports pin_loads} {
        if {[info exists ::$name]} {
            lappend ports {*}[set ::$name]
        }
    }
    return [lsort -unique $ports]
}
