# Pin placement
#
# Each interface is placed as one group in bus order, centred where its logic sits:
# samples on the luma channel (west), parameters and the stream grant higher up the west
# strip, the output on the luma channel (east), the AXI slave with the clocks and resets
# on the north edge above the west strip and the room west of the parameter RAM, and the
# scan pins on the south edge.

proc ports_matching {patterns} {
    global placed_ports
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && ![info exists placed_ports($name)]} { lappend names $name }
        }
        foreach name [lsort -dictionary $names] {
            set placed_ports($name) 1
            lappend found $name
        }
    }
    if {![llength $found]} { error "no port matches $patterns" }
    return $found
}

# Pins of a group go along one edge, from north to south on the west and east edges and
# from west to east on the north and south edges, on the layer's tracks.
proc place_group {edge centre patterns} {
    global pin_pitch_tracks die_width die_height
    set names [ports_matching $patterns]
    if {$edge in {west east}} {
        lassign {met3 0.68 0.34 {1.0 0.3}} layer pitch offset size
    } else {
        lassign {met2 0.46 0.23 {0.28 1.0}} layer pitch offset size
    }
    set step [expr {$pin_pitch_tracks * $pitch}]
    set first [expr {$centre + ($edge in {west east} ? 1 : -1) * $step * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$first + ($edge in {west east} ? -1 : 1) * $index * $step}]
        set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc box_um {inst side} {
    return [expr {[[$inst getBBox] $side] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

array unset placed_ports
set luma_channel [expr {([box_um [lindex $banks 4] yMax] + [box_um [lindex $banks 1] yMin]) / 2}]
set upper_channel [expr {([box_um [lindex $banks 1] yMax] + [box_um [lindex $banks 7] yMin]) / 2}]
set middle [expr {$die_width / 2}]
set north_west [expr {$core_x0 + ($west_strip + $bank_width - $ram_width) / 2}]

place_group west $upper_channel {par_* sched_*}
place_group west $luma_channel {rec_*}
place_group east $luma_channel {out_*}
place_group north $north_west {axi_aw* axi_w* axi_b* clk cfg_clk rst_n cfg_rst_n axi_ar* axi_r* irq}
place_group south $middle {scan_en test_mode scan_in* scan_out*}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![info exists placed_ports([$bterm getName])]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a side: $unplaced" }
