# Functional ECO on the base's final database, from the edit list of scripts/eco_cones.py
#
# BUILD_DIR is the revision's own folder, with its synthesized netlist, views and edit
# list, and BASE_ODB the base revision's final database, named in full so that a session
# never edits a database that it was not given. The script ends with the routed database
# (eco_routed.odb); make eco-final then runs the base's last repair round on it. ECO_ROUTE=0
# stops after legalization, with the new nets unrouted, for a quick look at counts and
# timing, and ECO_ROUTE=global after the global route. ECO_ROOM_NETS=1 also routes again
# every net over the ECO room. ECO_PLACE and ECO_SPREAD override where the new cells go
# (see first places).
source flow/setup.tcl
source flow/incremental.tcl
set ::clock_tree_built 1
if {![info exists ::env(BASE_ODB)]} { error "eco: BASE_ODB must name the base revision's final database" }
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 1}]
if {$route_mode ni {0 1 global}} { error "eco: ECO_ROUTE must be 0, 1 or global" }
set route [expr {$route_mode ne "0"}]
set start [clock seconds]
read_libraries
read_db $::env(BASE_ODB)
read_constraints
set_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc minutes_since {start} {
    return [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
}

# Names from the netlist escape their brackets in the database; port and pin names do not.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

proc is_antenna {iterm} {
    return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}

# Loads of a net, antenna diodes aside
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_antenna $iterm]} { lappend loads $iterm }
    }
    return $loads
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    return [lsort $nets]
}

proc copies_of {inst} {
    set family [regsub {_\d+$} [[$inst getMaster] getName] ""]
    set inputs [input_nets $inst]
    set found {}
    set first [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    foreach iterm [[$first getNet] getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [regsub {_\d+$} [[$other getMaster] getName] ""] eq $family && [input_nets $other] eq $inputs} {
            lappend found $other
        }
    }
    return $found
}

# cells before the change
set before [dict create]
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "fill"} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The round's state (cells, nets and the router's markers) is taken before the edits, so
# that the routing round sees every change. The edits and the repair then run with the
# global router's incremental mode closed: inside it, timing repair stopped on GRT-0703 at
# rewired nets and the route update ended in a segmentation fault. The mode opens again
# once the netlist is final, and every changed net is touched so that the router takes it.
incremental_begin $build_dir
global_route -end_incremental
set minutes(begin) [minutes_since $start]

# edit list
set file [open $build_dir/eco_edits.txt]
set records [lmap line [split [read $file] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]
close $file

# substituted nets
# The new driver takes over the net with its loads, buffers and wires, and the old driver
# moves to a net of its own, which keeps it for any load that still needs the old function.
# A copy that repair made of the old driver hands its loads to the taken net.
set renamed [dict create]
set substituted [dict create]
set released {}
set kept_count 0
foreach record $records {
    if {[lindex $record 0] ne "substitute"} continue
    lassign $record - name pin reference
    set driver [find_instance $name]
    set iterm [find_iterm $driver $pin]
    set net [$iterm getNet]
    foreach copy [copies_of $driver] {
        set copy_net [[find_iterm $copy $pin] getNet]
        foreach load [$copy_net getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $net
            }
        }
        foreach bterm [$copy_net getBTerms] {
            $bterm disconnect
            $bterm connect $net
        }
        lappend released $copy_net
    }
    set kept [odb::dbNet_create $block eco_kept_[incr kept_count]]
    $iterm disconnect
    $iterm connect $kept
    dict set renamed [lindex $reference 1] $net
    dict set substituted [$net getName] [list pin $driver $pin]
    lappend released $kept
}

set new_insts {}
set tie ""
proc resolve {reference} {
    global block tie new_insts renamed
    lassign $reference kind name pin
    switch $kind {
        new {
            if {[dict exists $renamed $name]} { return [dict get $renamed $name] }
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} { error "eco: no new net $name" }
            return $net
        }
        pin {
            set net [[find_iterm [find_instance $name] $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin is not connected" }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            set net [$bterm getNet]
            # An input port buffered by the flow is read after its buffer.
            set loads [net_loads $net]
            if {[llength $loads] == 1 && [cell_kind [[[lindex $loads 0] getInst] getMaster]] eq "buffer"} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
                }
            }
            return $net
        }
        const {
            if {$tie eq ""} {
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_cell] eco_tie]
                lappend new_insts $tie
                [$tie findITerm HI] connect [odb::dbNet_create $block eco_tie_high]
                [$tie findITerm LO] connect [odb::dbNet_create $block eco_tie_low]
            }
            return [[$tie findITerm [expr {$name ? "HI" : "LO"}]] getNet]
        }
    }
    error "eco: reference $reference"
}

proc new_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no master $name" }
    return $master
}

# nets and cells
set flops {}
foreach record $records {
    switch [lindex $record 0] {
        net {
            if {![dict exists $renamed [lindex $record 1]]} {
                odb::dbNet_create $block [db_name [lindex $record 1]]
            }
        }
        cell {
            lassign $record - name master output net
            set inst [odb::dbInst_create $block [new_master $master] [db_name $name]]
            [find_iterm $inst $output] connect [resolve [list new $net]]
            lappend new_insts $inst
        }
        flop {
            lassign $record - name master net
            set inst [odb::dbInst_create $block [new_master $master] [db_name $name]]
            [find_iterm $inst Q] connect [resolve [list new $net]]
            lappend new_insts $inst
            lappend flops $inst $record
        }
    }
}
foreach record $records {
    if {[lindex $record 0] ne "cell"} continue
    set inst [find_instance [lindex $record 1]]
    foreach {pin reference} [lindex $record 5] {
        [find_iterm $inst $pin] connect [resolve $reference]
    }
}

# first places
# Each new cell is wanted at the mean of the pins that it joins, found over a few passes so
# that cells joined only to other new cells follow them, and the legaliser then finds it a
# free site nearby.
proc wanted_place {inst wanted_at} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        # An input is pulled to its driver, an output to its loads.
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$iterm isInputSignal] != [$other isOutputSignal]} continue
            if {[dict exists $wanted_at $owner]} {
                lassign [dict get $wanted_at $owner] owner_x owner_y
            } elseif {[$owner isPlaced]} {
                lassign [$owner getLocation] owner_x owner_y
            } else {
                continue
            }
            incr x $owner_x
            incr y $owner_y
            incr count
        }
    }
    return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}

set wanted_at [dict create]
for {set pass 0} {$pass < 5} {incr pass} {
    foreach inst $new_insts {
        set point [wanted_place $inst $wanted_at]
        if {[llength $point]} { dict set wanted_at $inst $point }
    }
}
set points [dict values $wanted_at]
set centre_x [expr {[llength $points] ? [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points] : 0}]
set centre_y [expr {[llength $points] ? [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] : 0}]
puts [format "eco: the new cells are wanted around %.1f %.1f um" [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

# The floorplan keeps a room of lower density for the change, which should lie beside
# the cells that it joins.
set room ""
set eco_place spread
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([$blockage getMaxDensity] - 100.0 * $eco_region_density) < 0.01
            && abs([$box getDX] - $eco_region_size * $dbu) < $dbu} {
        set room [odb::Rect eco_room [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# The room serves only while it lies beside the cells that the change joins. The banks
# fix it, and the scheduler moves with the netlist: in run r30 the new cells were wanted
# 207 um west of it. Laid into the room from there, the change's nets crossed that
# distance, and the routed revision read -5.47 ns at ss before its last repair round, with
# 165 antenna diodes and 66 repair buffers. A room farther from where the cells are wanted
# than its own side is therefore not used. Each cell left where it is wanted packs the
# change into the scheduler's own logic, where the global route of r30's database then
# read 145 overflows and the detailed route stuck at about 1,300 markers over 80 um
# there (runs/r31). The cells are instead dealt out, as in the room, over a square of
# twice the room's side centred where they are wanted: 28 overflows, about those of the
# room's ECO on r28's database, which routed clean. A square of 2.5 sides read 23 and
# cost 0.4 ns more at placement. ECO_PLACE=room, wanted or spread forces one of the
# three, and ECO_SPREAD sets the square's side in um.
set spread_side [expr {[info exists ::env(ECO_SPREAD)] ? $::env(ECO_SPREAD) : 2.0 * $eco_region_size}]
if {$room ne ""} {
    set room_x [expr {([$room xMin] + [$room xMax]) / 2}]
    set room_y [expr {([$room yMin] + [$room yMax]) / 2}]
    set room_distance [expr {abs($room_x - $centre_x) + abs($room_y - $centre_y)}]
    puts [format "eco: the ECO room is centred at %.1f %.1f um, %.0f um from there" [expr {$room_x / $dbu}] \
        [expr {$room_y / $dbu}] [expr {$room_distance / $dbu}]]
    set eco_place [expr {$room_distance > $eco_region_size * $dbu ? "spread" : "room"}]
}
if {[info exists ::env(ECO_PLACE)]} {
    if {$::env(ECO_PLACE) ni {room wanted spread}} { error "eco: ECO_PLACE must be room, wanted or spread" }
    if {$::env(ECO_PLACE) eq "room" && $room eq ""} { error "eco: the floorplan has no ECO room" }
    set eco_place $::env(ECO_PLACE)
}
if {$eco_place eq "wanted"} {
    set room ""
    puts "eco: the new cells are placed where they are wanted"
} elseif {$eco_place eq "spread"} {
    set half [expr {int($spread_side * $dbu / 2)}]
    set room [odb::Rect eco_spread [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
        [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
    set room_x $centre_x
    set room_y $centre_y
    puts [format "eco: the new cells are dealt over a square of %.0f um centred where they are wanted" $spread_side]
} else {
    puts "eco: the new cells are dealt over the ECO room"
}

# In the room or the square, the cells are laid evenly over it. Left where they are wanted, next to
# the room, the router met its markers in the square west of it, and packed into the
# room's middle (the cluster moved onto its centre and shrunk to fit) it met them in the
# room (runs/r13). The cells are dealt into columns by their order in x, and each column
# is laid out by their order in y, so that cells that are wanted together stay near each
# other. Each axis ranked on its own put cells that are wanted along a slanted line onto
# the room's diagonal, and the router's markers piled up there (runs/r29).
# The new gates whose outputs reach a gate of the base without passing a register carry
# the change into the base's paths: on r30's database the grant path ran from the
# base's candidate logic through six of them into the choice net's buffers. Dealt over
# the square, each of them lay up to its side away from the next, and the routed
# revision read -4.457 ns at ss before its last repair round (runs/r31). Those gates,
# and the new gates in their fan-in back to a register, stay where they are wanted;
# only the rest are dealt. ECO_CRITICAL=0 deals them all.
proc critical_cone {new_insts flops} {
    set new [dict create]
    foreach inst $new_insts { dict set new $inst 1 }
    foreach {inst record} $flops { dict unset new $inst }
    set seeds {}
    foreach inst [dict keys $new] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [net_loads [$iterm getNet]] {
                set owner [$load getInst]
                if {![dict exists $new $owner] && [cell_kind [$owner getMaster]] ni {flop clock_gate}
                        && ![string match eco_* [$owner getName]]} {
                    lappend seeds $inst
                    break
                }
            }
        }
    }
    set cone [dict create]
    while {[llength $seeds]} {
        set seeds [lassign $seeds inst]
        if {[dict exists $cone $inst]} continue
        dict set cone $inst 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [dict exists $new [$driver getInst]]} { lappend seeds [$driver getInst] }
            }
        }
    }
    return $cone
}
set critical [expr {[info exists ::env(ECO_CRITICAL)] && !$::env(ECO_CRITICAL) || $eco_place eq "wanted"
    ? [dict create] : [critical_cone $new_insts $flops]}]
puts "eco: [dict size $critical] new gates reach the base's logic or lead to it, and stay where they are wanted"

if {$room ne "" && [llength $points]} {
    set margin [expr {2 * $dbu}]
    set cells [lmap inst [dict keys $wanted_at] {expr {[dict exists $critical $inst] ? [continue] : $inst}}]
    set count [llength $cells]
    set width [expr {[$room dx] - 2 * $margin}]
    set height [expr {[$room dy] - 2 * $margin}]
    set columns [expr {max(1, int(ceil(sqrt($count * double($width) / $height))))}]
    set by_x [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [dict get $wanted_at $inst] 0]}]]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set members [lmap pair [lrange $by_x $first $last] {lindex $pair 0}]
        set by_y [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [dict get $wanted_at $inst] 1]}]]
        set x [expr {int([$room xMin] + $margin + ($column + 0.5) / $columns * $width)}]
        set rank 0
        foreach pair $by_y {
            set y [expr {int([$room yMin] + $margin + ($rank + 0.5) / [llength $by_y] * $height)}]
            dict set wanted_at [lindex $pair 0] [list $x $y]
            incr rank
        }
    }
    set centre_x $room_x
    set centre_y $room_y
    puts "eco: the $count new cells are laid evenly over the room in $columns columns by their order in x, each by their order in y"
    # The gates left where they are wanted follow the dealt cells that they join.
    for {set pass 0} {$pass < 5} {incr pass} {
        foreach inst [dict keys $critical] {
            set point [wanted_place $inst $wanted_at]
            if {[llength $point]} { dict set wanted_at $inst $point }
        }
    }
}
foreach inst $new_insts {
    if {[dict exists $wanted_at $inst]} {
        lassign [dict get $wanted_at $inst] x y
    } else {
        set x $centre_x
        set y $centre_y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# new flops
# A new flop stays where it is wanted. It joins the nearest clock leaf of its clock that
# feeds no further tree buffer, so the tree keeps its shape, and follows the nearest flop
# of that clock whose Q leads to its successor's SCD in the scan chain, taking that flop's
# scan enable. The reset comes from the nearest flop with the same reset.

# The pin on a flop's Q net where the way to the next flop's SCD starts, directly or
# through the chain's hold buffers
proc scan_successor {flop} {
    set q_net [[$flop findITerm Q] getNet]
    set found {}
    foreach iterm [net_loads $q_net] {
        if {[[$iterm getMTerm] getName] eq "SCD" || [cell_kind [[$iterm getInst] getMaster]] eq "buffer"
                && [leads_to_scan [$iterm getInst]]} {
            lappend found $iterm
        }
    }
    foreach bterm [$q_net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}

proc leads_to_scan {buffer} {
    for {set hops 0} {$hops < 20} {incr hops} {
        set net [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
        if {$net eq "" || $net eq "NULL"} { return 0 }
        set loads [net_loads $net]
        set ports [$net getBTerms]
        if {[llength $ports]} { return [expr {![llength $loads] && [string match scan_out* [[lindex $ports 0] getName]]}] }
        if {[llength $loads] != 1} { return 0 }
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] eq "SCD"} { return 1 }
        if {[cell_kind [[$load getInst] getMaster]] ne "buffer"} { return 0 }
        set buffer [$load getInst]
    }
    return 0
}

# The tree builder hangs dummy loads (clkload*, no output net) on some leaves to even their
# delay. They end the tree there as a flop does.
proc is_leaf {net} {
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[cell_kind [$inst getMaster]] in {flop macro clock_gate}} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]]} { return 0 }
        }
    }
    return 1
}

proc by_distance {inst names} {
    lassign [$inst getLocation] x y
    set candidates {}
    foreach name $names {
        set other [find_instance $name]
        lassign [$other getLocation] other_x other_y
        lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    return [lsort -integer -index 0 $candidates]
}

# The leaf and the place in the chain are chosen apart, each the nearest that suits. A
# leaf takes at most three new flops (a leaf drives 10 to 18), so that its slew and delay
# stay close to the tree's, and a flop takes at most one new successor.
set leaf_use [dict create]
set anchor_use [dict create]
foreach {inst record} $flops {
    lassign $record - name master net data clock_anchors reset_anchors
    set clock_net ""
    set chosen ""
    foreach candidate [by_distance $inst $clock_anchors] {
        lassign $candidate distance anchor
        set leaf [[$anchor findITerm CLK] getNet]
        if {$clock_net eq "" && (![dict exists $leaf_use $leaf] || [dict get $leaf_use $leaf] < 3) && [is_leaf $leaf]} {
            set clock_net $leaf
            set clock_distance $distance
        }
        if {$chosen eq "" && ![dict exists $anchor_use $anchor] && [llength [scan_successor $anchor]] == 1} {
            set chosen $anchor
            set scan_distance $distance
        }
        if {$clock_net ne "" && $chosen ne ""} break
    }
    if {$clock_net eq "" || $chosen eq ""} { error "eco: no leaf or chain of the base can take $name" }
    dict incr leaf_use $clock_net
    dict set anchor_use $chosen 1
    [find_iterm $inst CLK] connect $clock_net
    [find_iterm $inst SCE] connect [[find_iterm $chosen SCE] getNet]
    set successor [scan_successor $chosen]
    [find_iterm $inst SCD] connect [[$chosen findITerm Q] getNet]
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    puts [format "eco: %s on clock net %s, %.0f um away, and after %s in its scan chain, %.0f um away" \
        $name [$clock_net getName] [expr {$clock_distance / $dbu}] [$chosen getName] [expr {$scan_distance / $dbu}]]
    if {[llength $reset_anchors]} {
        lassign [lindex [by_distance $inst $reset_anchors] 0] distance anchor
        foreach pin {RESET_B SET_B} {
            if {[$inst findITerm $pin] ne "NULL"} {
                [find_iterm $inst $pin] connect [[find_iterm $anchor $pin] getNet]
            }
        }
        puts [format "eco: %s takes the reset of %s, %.0f um away" $name [$anchor getName] [expr {$distance / $dbu}]]
    }
    [find_iterm $inst D] connect [resolve $data]
}

# gates changed in place
# Each rewired input is found by the base driver of its net, traced back through buffers,
# because the flow may have exchanged equal pins of the gate. A substituted net answers
# with its old driver. A copy that repair made of the gate (same cell family, same inputs)
# is rewired the same way.
proc net_source {net} {
    global substituted
    for {set hops 0} {$hops < 100} {incr hops} {
        if {[dict exists $substituted [$net getName]]} { return [dict get $substituted [$net getName]] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "tie"} { return [list const [expr {[[$driver getMTerm] getName] eq "HI"}]] }
        if {$kind ne "buffer"} { return [list pin $inst [[$driver getMTerm] getName]] }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                set net [$iterm getNet]
            }
        }
    }
    return {}
}

proc same_source {source reference} {
    lassign $reference kind name pin
    switch $kind {
        pin { return [expr {[lindex $source 0] eq "pin" && [lindex $source 1] eq [find_instance $name] && [lindex $source 2] eq $pin}] }
        port { return [expr {$source eq [list port $name]}] }
        const { return [expr {$source eq [list const $name]}] }
    }
    return 0
}

set rewires {}
foreach record $records {
    if {[lindex $record 0] ne "rewire"} continue
    lassign $record - name pin source reference
    set inst [find_instance $name]
    set pins [concat [list $pin] [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]]
    set found ""
    foreach candidate $pins {
        set iterm [$inst findITerm $candidate]
        if {[$iterm getNet] ne "NULL" && [same_source [net_source [$iterm getNet]] $source] && $iterm ni $rewires} {
            set found $iterm
            break
        }
    }
    if {$found eq ""} { error "eco: no input of $name comes from $source" }
    lappend rewires $found $reference
    foreach copy [copies_of $inst] {
        lappend rewires [$copy findITerm [[$found getMTerm] getName]] $reference
    }
}

# changed pins
foreach {iterm reference} $rewires {
    set net [resolve $reference]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}
puts "eco: [expr {[llength $rewires] / 2}] gate inputs rewired, [dict size $substituted] nets substituted"
foreach record $records {
    switch [lindex $record 0] {
        connect {
            lassign $record - name pin reference
            set iterm [find_iterm [find_instance $name] $pin]
            set net [resolve $reference]
            if {[$iterm getNet] ne "NULL"} { lappend released [$iterm getNet] }
            $iterm disconnect
            $iterm connect $net
        }
        port {
            lassign $record - name reference
            set bterm [$block findBTerm $name]
            set net [resolve $reference]
            lappend released [$bterm getNet]
            $bterm disconnect
            $bterm connect $net
        }
    }
}

# removed registers
# Each leaves its scan chain, whose next flop then takes the removed flop's own SCD net.
set removed 0
set removed_names {}
foreach record $records {
    if {[lindex $record 0] ne "remove"} continue
    set inst [find_instance [lindex $record 1]]
    set q_net [[$inst findITerm Q] getNet]
    set scan_net [[$inst findITerm SCD] getNet]
    foreach successor [scan_successor $inst] {
        $successor disconnect
        $successor connect $scan_net
    }
    if {[llength [net_loads $q_net]] || [llength [$q_net getBTerms]]} {
        error "eco: [$inst getName] is removed but its Q still has loads"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend released $net
        }
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $q_net
    incr removed
}

# dead gates
# Logic that drove only the released pins is taken out, back through its fan-in, with the
# antenna diodes on its nets. Clock nets and sequential cells are never swept. The freed
# gates are kept, unconnected, for the new logic below.
proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    return [lsort $names]
}

set swept {}
set diodes 0
set gone [dict create]
while {[llength $released]} {
    set net [lindex $released end]
    set released [lrange $released 0 end-1]
    if {[dict exists $gone $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [net_loads $net]] || [llength [$net getBTerms]]} continue
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {[cell_kind [$driver getMaster]] ni {logic buffer tie} || $driver in $new_insts} continue
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set dead 0 }
    }
    if {!$dead} continue
    foreach iterm [$net getITerms] {
        if {[is_antenna $iterm]} {
            lappend removed_names [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
            incr diodes
        }
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend released $input }
        $iterm disconnect
    }
    odb::dbNet_destroy $net
    dict set gone $net 1
    lappend swept $driver
}

# recycled gates
# A new gate takes over the nearest freed gate with the same pins within recycle_reach of
# its place. The freed gate changes its cell and keeps its name and place, so it counts
# as resized, not added. In the room the reach is a few rows: a recycled gate outside the
# room puts two crossings between the room and the base's logic on every path through it.
# At a reach of 100 um (run r19) two gates 70 um west of the room sat on the worst path,
# and their nets were routed over 292 um and 556 um for pins 82 um and 117 um apart
# (0.069 pF and 0.133 pF at ss), about 2 ns of the -3.0 ns that the routed database read.
# Outside the room (over the square, or where wanted), a freed gate lies among the logic
# that the change joins, and a longer reach costs no crossing: on r30's database 2 of the 12 freed gates were
# recycled at reaches of 20 and 50 um, and 5 at 100 um (48 um away on average, 68 um at
# most; runs/r31).
set recycle_reach [expr {$eco_place eq "room" ? 20.0 : 70.0}]
set recycled {}
set recycle_distances {}
foreach record $records {
    if {[lindex $record 0] ne "cell"} continue
    set inst [find_instance [lindex $record 1]]
    if {![dict exists $wanted_at $inst]} continue
    lassign [dict get $wanted_at $inst] x y
    set master [$inst getMaster]
    set pins [signal_pins $master]
    set best ""
    set best_distance [expr {$recycle_reach * $dbu}]
    foreach candidate $swept {
        if {$candidate in $recycled || [signal_pins [$candidate getMaster]] ne $pins} continue
        lassign [$candidate getLocation] candidate_x candidate_y
        set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
        if {$distance <= $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    lappend recycle_distances [expr {$best_distance / $dbu}]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
    odb::dbInst_destroy $inst
    $best swapMaster $master
    foreach {pin net} $connections { [$best findITerm $pin] connect $net }
    lappend recycled $best
}
foreach inst $swept {
    if {$inst in $recycled} continue
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $swept] gates freed, [llength $recycled] of them recycled, $diodes antenna diodes removed"
if {[llength $recycle_distances]} {
    puts [format "eco: recycled gates lie %.0f um from where they are wanted on average, %.0f um at most" \
        [expr {[tcl::mathop::+ {*}$recycle_distances] / [llength $recycle_distances]}] [tcl::mathfunc::max {*}$recycle_distances]]
}
global_connect
set edit_cells [llength $new_insts]
set minutes(edits) [minutes_since $start]

# legalization
# Every cell that was there before and keeps its cell is locked, so only new, resized and
# recycled cells move. Each of those keeps a site free on both sides, which leaves its
# neighbours' pins room. The names of new registers hold brackets, so they are found one
# by one.
proc legalize {} {
    global block before
    set locked {}
    set placed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } elseif {![$inst isFixed]} {
            lappend placed [sta::find_instance $name]
        }
    }
    if {[llength $placed]} { set_placement_padding -instances $placed -left 1 -right 1 }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

legalize

# repair
# Copied logic comes without the buffers of its synthesis, and new and recycled gates keep
# their synthesis sizes, so the changed nets are repaired on placement parasitics. Every
# other cell and net is held, so that the repair neither moves the base's own paths nor
# spends cells on misses that the base already has.
proc changed_nets {} {
    global block before incremental
    set base_nets [dict get $incremental nets]
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set terms [lsort [concat \
            [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
            [lmap bterm [$net getBTerms] {$bterm getName}]]]
        if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $terms} { dict set found $net 1 }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
        foreach net [signal_nets $inst] { dict set found $net 1 }
    }
    return $found
}

# A held cell may still be connected to a changed net, since a buffer on that net moves
# its pin. Cells on changed nets are therefore left free.
set free_nets [changed_nets]
set free_insts [dict create]
foreach net [dict keys $free_nets] {
    foreach iterm [$net getITerms] { dict set free_insts [$iterm getInst] 1 }
}
set held_insts [lmap inst [$block getInsts] {expr {[dict exists $free_insts $inst] ? [continue] : $inst}}]
set held_nets [lmap net [$block getNets] {
    expr {[dict exists $free_nets $net] && [$net getSigType] ne "CLOCK" || [$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
foreach object [concat $held_insts $held_nets] { $object setDoNotTouch 1 }
puts "eco: repair may change [dict size $free_insts] cells and [dict size $free_nets] nets"

# The held nets keep the wires of the base, so they are timed on its extracted parasitics
# (the final SPEF beside BASE_ODB), and only the changed nets on the placement estimate:
# on r19's routed database the estimate of every net read the worst path at +0.179 ns at
# ss against -3.023 ns on its extraction. A net's parasitics are taken from the base only
# if its pins are those of the base; the resizer estimates every net that it changes.
proc read_base_parasitics {free_nets} {
    global build_dir
    set changed [dict create]
    foreach net [dict keys $free_nets] { dict set changed [string map {\\ ""} [$net getName]] 1 }
    set kept 0
    foreach corner {slow fast} {
        set source [file rootname $::env(BASE_ODB)]_$corner.spef
        if {![file exists $source]} { error "eco: the base's parasitics $source are missing" }
        set in [open $source]
        set out [open $build_dir/eco_base_$corner.spef w]
        set names [dict create]
        set skip 0
        set section header
        set kept 0
        set dropped 0
        while {[gets $in line] >= 0} {
            if {$section eq "header" && [string match {\*NAME_MAP*} $line]} {
                set section names
            } elseif {$section eq "names" && [string match {\*PORTS*} $line]} {
                set section body
            } elseif {$section eq "names" && [regexp {^\*(\d+) (\S+)$} $line - index name]} {
                if {[dict exists $changed [string map {\\ ""} $name]]} { dict set names *$index 1 }
            } elseif {$section eq "body" && [string match {\*D_NET *} $line]} {
                set skip [dict exists $names [lindex $line 1]]
                if {$skip} { incr dropped } else { incr kept }
            }
            if {!$skip} { puts $out $line }
            if {$skip && $line eq "*END"} { set skip 0 }
        }
        close $in
        close $out
        if {$section ne "body" || !$kept} { error "eco: no net's parasitics were read from $source" }
        read_spef -corner $corner $build_dir/eco_base_$corner.spef
        puts "eco: $kept nets timed on the base's $corner parasitics, $dropped changed nets estimated"
    }
    return $kept
}

# In the room, the margin stands for the routed wires of the changed nets, which ran far
# longer than the placement estimate: on r16's database a repair to a margin of 1.0 ns
# read +0.564 ns at placement and -0.848 ns routed (runs/r18, trial C), and ended at
# -0.064 ns after the last repair round, against -0.410 ns from a margin of 0.2 ns
# (trial B). Outside the room the change's nets are shorter, and the budget of added
# cells binds instead: the edit list alone is 238 cells of the 250 on r30's database. The
# repair there sizes gates to a margin of 0.3 ns and adds no buffer; with buffers it put
# in 13 at that margin and 10 at none with the cells where wanted, and 31 at 1.0 ns over
# the square (runs/r31). The last repair round, on the routed
# wires, may size the base's own gates on those paths too.
# Pin swaps, gate clones and buffer removal rewire the pins of their neighbours, which
# may sit on held nets: on the present floorplan a pin swap stopped the round with
# ODB-0372 on a held net (runs/r13), so repair here sizes gates and inserts buffers only.
set eco_setup_margin [expr {$eco_place eq "room" ? 1.0 : 0.3}]
set eco_setup_options [expr {$eco_place eq "room" ? {} : {-skip_buffering}}]
estimate_parasitics -placement
read_base_parasitics $free_nets
puts [format "eco: before repair, setup wns %.3f ns at ss, hold %.3f ns at ff" [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
set cells_before_repair [llength [$block getInsts]]
repair_design
set cells_after_design [llength [$block getInsts]]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    {*}$eco_setup_options
puts "eco: repair_design added [expr {$cells_after_design - $cells_before_repair}] cells,\
    repair_timing [expr {[llength [$block getInsts]] - $cells_after_design}]"
repair_timing -hold -hold_margin $repair_hold_margin
foreach object [concat $held_insts $held_nets] { $object setDoNotTouch 0 }

# Delay cells of the base on the revision's setup paths
# The base's hold repair put delay cells on paths that the change lengthens. One of them,
# 1.15 ns at ss, led the worst setup path of runs r19 and r21 (sched.event_second[15] to
# next_row), and the hold slack through it at ff was 0.84 ns on r21's final database. A
# base delay cell on a path through a new cell that misses setup at ss within the margin
# becomes a buffer if the hold slack through it then stays at or above the last repair
# round's hold margin at both corners, and keeps its cell otherwise. Its nets count as
# changed, so the routing round routes them again.
proc relieve_delay_cells {margin hold_margin} {
    global before
    set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
    set candidates [dict create]
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
            -slack_max $margin] {
        set through_new 0
        set delay_cells {}
        foreach pin [[$end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} continue
            set name [$inst getName]
            if {![dict exists $before $name]} {
                set through_new 1
            } elseif {[string match sky130_fd_sc_hd__dlygate* [[$inst getMaster] getName]]} {
                lappend delay_cells $inst
            }
        }
        if {$through_new} { foreach inst $delay_cells { dict set candidates $inst 1 } }
    }
    set swapped 0
    foreach inst [dict keys $candidates] {
        set master [$inst getMaster]
        set output [sta::find_pin "[$inst getName]/X"]
        $inst swapMaster $buffer
        set worst {}
        foreach corner {slow fast} {
            set ends [find_timing_paths -path_delay min -corner $corner -through $output]
            if {[llength $ends]} { lappend worst [sta::time_sta_ui [[lindex $ends 0] slack]] }
        }
        set kept [expr {[llength $worst] && [tcl::mathfunc::min {*}$worst] < $hold_margin}]
        puts [format "eco: delay cell %s on a changed setup path, hold slack %s ns as a buffer, %s" \
            [$inst getName] [join [lmap slack $worst {format %.3f $slack}] /] \
            [expr {$kept ? "kept" : "made a buffer"}]]
        if {$kept} { $inst swapMaster $master } else { incr swapped }
    }
    return $swapped
}
set relieved [relieve_delay_cells $eco_setup_margin $last_hold_margin]
puts [format "eco: %d delay cells made buffers, setup wns %.3f ns at ss, hold %.3f ns at ff" $relieved \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
legalize
set minutes(repair) [minutes_since $start]
if {$room ne ""} {
    set area 0
    foreach inst [$block getInsts] {
        if {[cell_kind [$inst getMaster]] eq "fill"} continue
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], [$room xMax]) - max([$box xMin], [$room xMin])}]
        set dy [expr {min([$box yMax], [$room yMax]) - max([$box yMin], [$room yMin])}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area + double($dx) * $dy}] }
    }
    set room_fill [expr {100.0 * $area / ([$room dx] * double([$room dy]))}]
    puts [format "eco: the room is %.1f%% full after legalization" $room_fill]
}

# counts
proc eco_counts {} {
    global block before new_insts removed swept recycled diodes edit_cells room
    set kept 0
    set moved 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        incr kept
        lassign [dict get $before $name] master location
        if {$location ne [$inst getLocation]} { incr moved }
        if {$master ne [[$inst getMaster] getName]} { incr resized }
    }
    set total [llength [lmap inst [$block getInsts] {expr {[cell_kind [$inst getMaster]] eq "fill" ? [continue] : 1}}]]
    set in_room 0
    foreach inst [$block getInsts] {
        if {$room eq "" || [dict exists $before [$inst getName]] || [cell_kind [$inst getMaster]] eq "fill"} continue
        lassign [$inst getLocation] x y
        if {$x >= [$room xMin] && $x < [$room xMax] && $y >= [$room yMin] && $y < [$room yMax]} { incr in_room }
    }
    return [list \
        [format "%-32s %8d" "cells added" [expr {$total - $kept}]] \
        [format "%-32s %8d" "cells of the edit list" $edit_cells] \
        [format "%-32s %8d" "cells resized" $resized] \
        [format "%-32s %8d" "cells removed" [expr {[dict size $before] - $kept}]] \
        [format "%-32s %8d" "registers removed" $removed] \
        [format "%-32s %8d" "gates freed" [llength $swept]] \
        [format "%-32s %8d" "gates recycled" [llength $recycled]] \
        [format "%-32s %8d" "antenna diodes removed" $diodes] \
        [format "%-32s %8d" "cells moved" $moved] \
        [format "%-32s %8.3f %%" "moved of base instances" [expr {100.0 * $moved / [dict size $before]}]] \
        [format "%-32s %8d" "new cells in the ECO room" $in_room] \
        [format "%-32s %8s" "ECO room full after legalization" [expr {[info exists ::room_fill] ? [format %.1f%% $::room_fill] : "no room"}]]]
}

proc timing_figures {label} {
    set figures {}
    foreach corner {slow fast} {
        lappend figures [format "%-32s %8.3f ns" "$label setup wns ($corner)" [sta::worst_slack -max -corner $corner]]
        lappend figures [format "%-32s %8.3f ns" "$label setup tns ($corner)" [sta::total_negative_slack -max -corner $corner]]
        lappend figures [format "%-32s %8.3f ns" "$label hold worst ($corner)" [sta::worst_slack -min -corner $corner]]
    }
    puts [join $figures \n]
    return $figures
}

proc write_report {lines} {
    global build_dir removed_names
    puts [join $lines \n]
    set report [open $build_dir/eco.rpt w]
    puts $report [join $lines \n]
    close $report
    set report [open $build_dir/eco_removed.txt w]
    puts $report [join $removed_names \n]
    close $report
}

# Without the routing round the database stops after legalization, with open rows and
# the new nets unrouted.
if {!$route} {
    estimate_parasitics -placement
    write_report [concat [eco_counts] [timing_figures placed]]
    write_db $build_dir/placed.odb
    exit
}

# routing round
# The base's wires stay but for the nets that the change touches: every net with a changed
# pin list or a pin on a new, resized or moved cell (the clock leaves that take the new
# registers too), and every net that the router's check finds on a new cell's shapes.
# Those lose their wires, and the global router then routes the whole design from the
# start, so that their guides count every other net where the base's own global route put
# it, which is where its wires lie. Guides from the global router's incremental mode
# counted the wires taken away by hand as still there, and no round that routed the
# changed nets on them converged (runs/r15: 1,478 markers left after six passes); a whole
# route from fresh guides converged (r15) but routed every net anew, which put 753 nets
# over the antenna ratio (4,340 diodes). On r16's database the changed nets alone (317, of
# which 118 had wires) routed clean in fourteen passes with 10 nets over the antenna ratio;
# with the 513 nets over the room cleared as well (ECO_ROOM_NETS=1), in eight passes with
# 37 (runs/r18).
# The antenna rounds repair to a margin of 10%, not the base's 30%: they concern a few
# rerouted nets, and the check after each round's route finds a net that the route takes
# over the limit again (r18: 16 and 14 diodes in two rounds, against 138 for 47 nets at
# 30% when the room's nets were routed too).
set eco_antenna_margin 10
set route_start [clock seconds]
set room_nets [expr {[info exists ::env(ECO_ROOM_NETS)] ? $::env(ECO_ROOM_NETS) : 0}]

# nets whose pins changed, and the markers that new or resized cells make on wires kept
proc clear_changed_nets {check} {
    global build_dir
    set names [lsort -unique [lmap net [dict keys [changed_nets]] {
        expr {[$net getSigType] in {POWER GROUND} ? [continue] : [$net getName]}}]]
    set cleared [incremental_unroute $names]
    set markers [expr {$check ? [incremental_new_markers $build_dir/eco_placed_check.rpt] : {}}]
    set marked [incremental_unroute [lsort -unique [concat {*}[dict values $markers]]]]
    puts "eco: [llength $names] changed nets to route, $cleared of them had wires, and $marked more\
        on [dict size $markers] markers of the check"
    return [expr {$cleared + $marked}]
}

set crossing 0
if {$room ne "" && $room_nets} {
    set widen [expr {10 * $dbu}]
    set x0 [expr {[$room xMin] - $widen}]
    set y0 [expr {[$room yMin] - $widen}]
    set x1 [expr {[$room xMax] + $widen}]
    set y1 [expr {[$room yMax] + $widen}]
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend names [$net getName]
                break
            }
        }
    }
    set crossing [incremental_unroute $names]
    puts "eco: the wires of $crossing nets over the room are taken away"
}
set cleared [expr {$crossing + [clear_changed_nets 0]}]
source flow/groute_common.tcl
route_globally
# ECO_ROUTE=global stops here, for the global route's overflow in the log.
if {$route_mode eq "global"} {
    write_report [concat [eco_counts] [timing_figures placed]]
    exit
}

set to_route [expr {[incremental_unrouted_count] - [dict get $incremental unrouted]}]
set passes [expr {[info exists ::incremental_passes] ? $::incremental_passes : 20}]
incremental_route $build_dir eco_route $passes
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    repair_antennas -iterations 1 -ratio_margin $eco_antenna_margin -allow_congestion
    incremental_route $build_dir eco_antenna$round $passes
}
check_antennas -report_file $build_dir/eco_route_antennas.rpt
set result [format "%d nets routed, %d violations left in the database, %.1f minutes" \
    $to_route $::incremental_left [expr {([clock seconds] - $route_start) / 60.0}]]
puts "eco: routing round, $result"
set minutes(route) [minutes_since $start]
set unrouted [expr {[incremental_unrouted_count] - [dict get $incremental unrouted]}]
if {$unrouted} { error "eco: $unrouted nets left unrouted by the routing round" }

# The round ends here. The last repair round of the base's repair stage takes the routed
# database on, in sessions of its own: extraction, then timing and electrical repair on
# the extracted parasitics with its incremental route, fill and the final views. The
# changed paths need it: the repair at placement read the grant path through the new
# cells at +0.205 ns at ss and the routed wires at -0.874 ns (the trial on run r16's
# database), and a repair on the global routes of the whole design read hold 0.96 ns
# worse than the base's routed wires, on nets that the ECO did not touch.
write_db $build_dir/eco_routed.odb
write_report [concat [eco_counts] \
    [list [format "%-32s %s" "routing round" $result]] \
    [lmap step {begin edits repair route} {format "%-32s %8s min" "minutes to $step" $minutes($step)}]]
