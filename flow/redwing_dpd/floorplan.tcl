source flow/redwing_dpd/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
source flow/scan.tcl

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $netlist
link_design redwing_dpd

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# OUTLINE
# The lanes fill the core's width in one row with their channels, and the die
# is a third as tall as it is wide. Each lane's pitch is a whole number of M5
# tracks, so every lane has its pins on the top's tracks.
set lane_master [$db findMaster dpd_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_pitch [expr {ceil(($lane_width + $lane_gap) / 0.048) * 0.048}]
set core_width [expr {($lane_count - 1) * $lane_pitch + $lane_width}]
set die_width [expr {$core_width + 2 * $top_margin}]
set die_height [expr {round($die_width / $aspect_ratio / 0.27) * 0.27}]
set core_height [expr {$die_height - 2 * $top_margin}]
set band_bottom [expr {$top_margin + $lane_height}]
set band_top [expr {$die_height - $top_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $top_margin $top_margin [expr {$top_margin + $core_width}] $band_top]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, lanes %.3f x %.3f um at a pitch of %.3f um, band %.3f um" \
    $die_width $die_height $lane_width $lane_height $lane_pitch [expr {$band_top - $band_bottom}]]

# LANES
# u_lane0 is at the west end, and every lane is flush with the south edge of
# the core so that its pins meet the converter tile's.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_lane" && [regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
        $inst setOrient R0
        $inst setLocation [um [expr {$top_margin + $index * $lane_pitch}]] [um $top_margin]
        $inst setPlacementStatus FIRM
    }
}

# SRAMS
# The pins of every SRAM are on one long edge. Each SRAM faces the middle of
# the die with that edge, so the ones in the west half are mirrored, and a
# channel of pin_channel is kept clear of other macros on that side for hold
# buffers. Every SRAM stands low in the band, sram_lift above the lanes so
# that the lanes' north pins keep a routing channel. The coefficient SRAMs
# stand in four pairs side by side at the middle of each quarter of the band,
# a pair above the two lanes it serves, and leave the band's upper half to the
# logic. The capture SRAMs, which fill the band's height, stand at its two
# ends. At the middle they split the logic in two, and global routing took
# nets across them under their south edge, at two and a half times their
# length.
proc place_sram {inst x_middle y_bottom} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set x [expr {[um $x_middle] - $width / 2}]
    if {[um $x_middle] < [um [expr {$::die_width / 2}]]} {
        $inst setOrient MY
    } else {
        $inst setOrient R0
    }
    # The SRAM's pins stand on a 48 nm grid from its origin, as do the M4
    # tracks from the die's, so its origin sits on that grid. Off it by 36 nm,
    # no M4 track crossed the pins, and detailed routing stopped on a net
    # that could reach none (DRT-0255).
    set y [um $y_bottom]
    $inst setLocation [expr {$x - $x % 4}] [expr {$y - $y % $::sram_row_grid}]
    $inst setPlacementStatus FIRM

    # The halo box holds the keep-out width on each side.
    set halo [um $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

set sram_row_grid [um 0.048]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set quarter [expr {$core_width / 4}]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram_256x64" && [regexp {^u_coef_ram(\d+)\.} [$inst getName] -> antenna]} {
        set pair_middle [expr {$top_margin + ($antenna / 2 + 0.5) * $quarter}]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set offset [expr {($width + $pin_channel) / 2 + $macro_halo}]
        set x [expr {$pair_middle + ($antenna % 2 ? $offset : -$offset)}]
        place_sram $inst $x [expr {$band_bottom + $sram_lift}]
    } elseif {$name eq "fakeram_256x128"} {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set offset [expr {$sram_edge_clearance + $width / 2}]
        if {[string match u_capture_in_ram* [$inst getName]]} {
            set x [expr {$top_margin + $offset}]
        } else {
            set x [expr {$die_width - $top_margin - $offset}]
        }
        place_sram $inst $x [expr {$band_bottom + $sram_lift}]
    }
}

# PINS
# Each pin is a short shape on the edge, centred on the track nearest the
# place asked for.
proc place_pin_on_track {name layer_name x y} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set depth [expr {12 * $half}]
    set grid [$block findTrackGrid $layer]
    set x [um $x]
    set y [um $y]
    set die [$block getDieArea]
    if {[$layer getDirection] eq "VERTICAL"} {
        set offset [lindex [$grid getGridX] 0]
        set pitch [expr {[lindex [$grid getGridX] 1] - $offset}]
        set x [expr {$offset + round(($x - $offset) / double($pitch)) * $pitch}]
        set inner [expr {$y == [$die yMin] ? $y + $depth : $y - $depth}]
        set box [list [expr {$x - $half}] [expr {min($y, $inner)}] [expr {$x + $half}] [expr {max($y, $inner)}]]
    } else {
        set offset [lindex [$grid getGridY] 0]
        set pitch [expr {[lindex [$grid getGridY] 1] - $offset}]
        set y [expr {$offset + round(($y - $offset) / double($pitch)) * $pitch}]
        set inner [expr {$x == [$die xMin] ? $x + $depth : $x - $depth}]
        set box [list [expr {min($x, $inner)}] [expr {$y - $half}] [expr {max($x, $inner)}] [expr {$y + $half}]]
    }
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus PLACED
}

proc place_row {names layer_name from to fixed vertical} {
    set pitch [expr {($to - $from) / [llength $names]}]
    set place [expr {$from + $pitch / 2}]
    foreach name $names {
        if {$vertical} {
            place_pin_on_track $name $layer_name $fixed $place
        } else {
            place_pin_on_track $name $layer_name $place $fixed
        }
        set place [expr {$place + $pitch}]
    }
}

# Patterns take a bracket literally, as in s_axi_awaddr[*.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# The receive and transmit ports stand straight below the lane pins that they
# feed, so the south edge keeps the converter tile's order: rx0, tx0, rx1 and
# so on, each in its lane's own order.
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpd_lane"} {
        continue
    }
    set lane_bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[$iterm getBBox] yMin] != $lane_bottom} {
            continue
        }
        set name [[lindex [$net getBTerms] 0] getName]
        place_pin_on_track $name $pin_layer [expr {[[$iterm getBBox] xCenter] / double($dbu)}] 0
        lappend south $name
    }
}

# The clocks, resets and the AXI slave enter at the middle of the north edge,
# core_clk exactly at the middle, where its tree starts. The write channel
# lies to the west of the clocks and the read channel to the east.
set middle [expr {$die_width / 2}]
set write_channel [ports_matching {s_axi_aw* s_axi_w* s_axi_b*}]
set clocks_resets [ports_matching {cfg_rst_n cfg_clk scan_clk}]
set read_channel [ports_matching {core_rst_n s_axi_ar* s_axi_r* irq}]
place_pin_on_track core_clk $pin_layer $middle $die_height
place_row [concat $write_channel $clocks_resets] $pin_layer [expr {$middle - 60}] [expr {$middle - 0.5}] $die_height 0
place_row $read_channel $pin_layer [expr {$middle + 0.5}] [expr {$middle + 60}] $die_height 0
set north [concat $write_channel $clocks_resets core_clk $read_channel]

# frame_strobe enters on the west edge and the scan ports on the east edge,
# both beside the band.
place_pin_on_track frame_strobe $side_pin_layer 0 $band_middle
set east [ports_matching {scan_mode scan_en scan_in[* scan_out[*}]
place_row $east $side_pin_layer $band_bottom $band_top $die_width 1

set placed [llength [concat $south $north frame_strobe $east]]
if {$placed != [llength [$block getBTerms]]} {
    error "$placed of [llength [$block getBTerms]] ports have a place"
}

# SCAN FLOPS
puts "scan flops: [swap_to_scan $block]"

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUTPUT_DB)
