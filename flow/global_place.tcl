source flow/$::env(LEVEL)/settings.tcl
source flow/libraries.tcl
read_db $::env(INPUT_DB)
source flow/wires.tcl
source flow/constraints.tcl
source flow/launch.tcl

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole design, so every
# load gets its own.
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# PORT BUFFERS
# Every port gets its own buffer, so the transmit data and the forwarded clock
# leave through the same buffer type. Ports wired straight to a lane pin keep
# a plain wire, since the lane buffers them itself.
foreach port [get_ports -quiet $direct_ports] {
    [[sta::sta_to_db_port $port] getNet] setDoNotTouch 1
}
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs held by case analysis, such as scan_mode, so
# those get their buffer here. insert_buffer crashes when it has to make up the
# buffer's name itself, so the names are given.
foreach port [all_inputs -no_clocks] {
    set net [[sta::sta_to_db_port $port] getNet]
    if {![$net isDoNotTouch] && [llength [$net getITerms]] > 1} {
        set name [$net getName]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $name] -buffer_name held_$name -net_name held_$name
    }
}

# FANOUT TREES
# Gain-based buffering before placement gives the scan enable, with over
# 4,000 loads, and the other wide nets a tree that the placer then spreads.
# Repair after placement would buffer along the wire instead, and it left the
# scan enable behind a chain of twenty buffers in series.
repair_design -pre_placement

# BAND FENCE
# At the top the lanes cover the lower half of the core. Cells that the initial
# placement drops inside a lane sit in a uniformly full region with no density
# gradient, and the placer diverged (GPL-0305) with 65% of the cell area stuck
# there. A fence over the band above the lanes holds every cell out of them
# during global placement, and is removed afterwards so repair is free. Its
# floor is the top of the blocks in fence_masters (all blocks if unset); at
# the top those are the lanes and the coefficient SRAMs, and the capture SRAMs
# stand inside the fence.
set fence_group ""
set block [ord::get_db_block]
if {[info exists place_above_blocks] && $place_above_blocks} {
    set blocks_top 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && (![info exists fence_masters] || [$master getName] in $fence_masters)} {
            set blocks_top [expr {max($blocks_top, [[$inst getBBox] yMax])}]
        }
    }
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set fence_bottom [expr {(($blocks_top - [$core yMin]) / $row_height + 1) * $row_height + [$core yMin]}]
    set fence [odb::dbRegion_create $block band]
    odb::dbBox_create $fence [$core xMin] $fence_bottom [$core xMax] [$core yMax]
    set fence_group [odb::dbGroup_create $fence band_cells]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
            $fence_group addInst $inst
        }
    }
}

# GLOBAL PLACEMENT
# The timing-driven passes only weight nets here, and their trial repairs are
# dropped for the same reason.
global_placement -density $place_density -timing_driven -routability_driven -keep_resize_below_overflow 0

if {$fence_group ne ""} {
    set fence [$fence_group getRegion]
    odb::dbGroup_destroy $fence_group
    odb::dbRegion_destroy $fence
}

# PORT CELLS
# The flops and the clock gate at the south pins, with any buffer between, are
# moved to their own pins. The transmit launch flops and the forwarded clock's
# gate then leave matched paths, and the receive capture flops see little
# rx_clk skew. Detailed placement finds each a legal site close by.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved 0
foreach port [get_ports $pinned_ports] {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -only_cells]
    } else {
        set cells [get_fanin -to $port -only_cells]
    }
    set pin_x [[[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox] xCenter]
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            continue
        }
        set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
        set y [expr {[$core yMin] + ($moved % 3) * $row_height}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "port cells moved to their pins: $moved"

# CLOCK MUXES
# The cells on the net of each port in pin_loads, the top's clock muxes, move
# to the row beside their pin. Placed freely, the cfg_clk mux stood away from
# its pin, and the pin drove 31 fF of wire to it.
set moved 0
foreach port [expr {[info exists pin_loads] ? $pin_loads : {}}] {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set north [expr {[$pin_box yCenter] > ([$core yMin] + [$core yMax]) / 2}]
    set rank 0
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set x [expr {[$pin_box xCenter] - [[$inst getMaster] getWidth] / 2}]
        if {$north} {
            set y [expr {[$core yMax] - (1 + $rank) * $row_height}]
        } else {
            set y [expr {[$core yMin] + $rank * $row_height}]
        }
        $inst setLocation $x $y
        incr rank
        incr moved
    }
}
puts "clock muxes moved to their pins: $moved"

# PORT BUFFERS
# At the top, the buffer of each port in edge_buffered_ports moves to the
# core's edge beside its pin, so that the wire across the band becomes an
# internal net that repair buffers. Placed freely, the port buffer of a
# western lane's scan output drove 365 um of wire to the east edge, which
# repair leaves alone on a port's net.
set moved 0
foreach port [get_ports -quiet [expr {[info exists edge_buffered_ports] ? $edge_buffered_ports : {}}]] {
    set bterm [sta::sta_to_db_port $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} {
            continue
        }
        set x [expr {min(max([$box xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yCenter] - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "port buffers moved to their pins: $moved"

launch_flops_to_slvt $launch_ports

# SUPPLIES OF NEW CELLS
global_connect

write_db $::env(OUTPUT_DB)
