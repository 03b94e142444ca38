# Functional ECO on the base's final database, from the edit list of scripts/eco_cones.py

# BUILD_DIR is the revision's own folder, with its synthesized netlist, views and edit
# list, and BASE_DIR the base revision's.
source flow/setup.tcl
set ::clock_tree_built 1
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/dbf"}]
read_libraries
read_db $base_dir/final.odb
read_constraints
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[file exists flow/incremental.tcl]} { source flow/incremental.tcl }
set routing_round [expr {[llength [info procs incremental_begin]] && [llength [info procs incremental_end]]}]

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

# cells before the change
# Fill leaves the rows for legalization and comes back with the routing round, so it is
# not counted.
set before [dict create]
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "fill"} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The edits run with the global router's incremental mode closed. Inside it, timing repair
# stopped on GRT-0703 at rewired nets, and bringing the routes up to date ended in a
# segmentation fault, so the router instead runs once over the whole design before the
# round is closed.
if {$routing_round} {
    incremental_begin $build_dir
    global_route -end_incremental
}

# ECO region
# The floorplan marks it as the soft blockage of eco_region_density and eco_region_size.
set region ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([$blockage getMaxDensity] - 100.0 * $eco_region_density) < 0.01
            && abs([$box getDX] - $eco_region_size * $dbu) < $dbu} {
        set region $box
    }
}
if {$region eq ""} { error "eco: no blockage of [expr {100 * $eco_region_density}]% and $eco_region_size um" }
set region_x [expr {([$region xMin] + [$region xMax]) / 2}]
set region_y [expr {([$region yMin] + [$region yMax]) / 2}]
puts "eco: region [expr {[$region xMin] / $dbu}] [expr {[$region yMin] / $dbu}] [expr {[$region xMax] / $dbu}] [expr {[$region yMax] / $dbu}] um"

# edit list
set file [open $build_dir/eco_edits.txt]
set records [lmap line [split [read $file] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]
close $file

set new_insts {}
set tie ""
proc resolve {reference} {
    global block tie new_insts
    lassign $reference kind name pin
    switch $kind {
        new {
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
            odb::dbNet_create $block [db_name [lindex $record 1]]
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
# that cells joined only to other new cells follow them. It starts there, held inside the
# ECO region, and the legaliser then finds it a free site nearby. ECO_PLACE=pins leaves
# out the region. On run r10 the region lies about 1,100 um from where the cells of the
# live-view change are wanted, so a change on the grant path pays that distance twice in
# wire.
set placement [expr {[info exists ::env(ECO_PLACE)] ? $::env(ECO_PLACE) : "region"}]
if {$placement ni {region pins}} { error "eco: ECO_PLACE must be region or pins" }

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

proc start_place {inst} {
    global region placement wanted_at
    if {[dict exists $wanted_at $inst]} {
        lassign [dict get $wanted_at $inst] x y
    } else {
        set x [expr {([$region xMin] + [$region xMax]) / 2}]
        set y [expr {([$region yMin] + [$region yMax]) / 2}]
    }
    if {$placement eq "region"} {
        set margin [expr {2 * [[$inst getMaster] getHeight]}]
        set x [expr {min(max($x, [$region xMin] + $margin), [$region xMax] - $margin - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$region yMin] + $margin), [$region yMax] - $margin - [[$inst getMaster] getHeight])}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts { start_place $inst }
if {[dict size $wanted_at]} {
    set points [dict values $wanted_at]
    set wanted_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points] / $dbu}]
    set wanted_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points] / $dbu}]
    puts [format "eco: the new cells are wanted around %.1f %.1f um, %.0f um from the region's centre" $wanted_x $wanted_y \
        [expr {abs($wanted_x - $region_x / $dbu) + abs($wanted_y - $region_y / $dbu)}]]
}

# new flops
# A new flop takes the clock leaf and scan enable of the nearest base flop on the same
# clock, and follows that flop in its scan chain. Only a flop whose clock net feeds no
# further tree buffer and whose Q feeds its successor's SCD directly is taken, so the tree
# keeps its shape and the chain its order. The reset comes from the nearest flop with
# the same reset.
proc scan_successor {flop} {
    set q_net [[$flop findITerm Q] getNet]
    set found {}
    foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
    }
    foreach bterm [$q_net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}

proc is_leaf {net} {
    foreach iterm [net_loads $net] {
        if {[cell_kind [[$iterm getInst] getMaster]] ni {flop macro}} { return 0 }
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

# A leaf takes at most two new flops, so that its slew and delay stay close to the tree's.
set leaf_use [dict create]
foreach {inst record} $flops {
    lassign $record - name master net data clock_anchors reset_anchors
    set chosen ""
    foreach candidate [by_distance $inst $clock_anchors] {
        lassign $candidate distance anchor
        set leaf [[$anchor findITerm CLK] getNet]
        if {[dict exists $leaf_use $leaf] && [dict get $leaf_use $leaf] >= 2} continue
        if {[llength [scan_successor $anchor]] == 1 && [is_leaf $leaf]} {
            set chosen $anchor
            dict incr leaf_use $leaf
            break
        }
    }
    if {$chosen eq ""} { error "eco: no base flop can take $name into its leaf and chain" }
    set clock_net [[$chosen findITerm CLK] getNet]
    foreach pin {CLK SCE} {
        [find_iterm $inst $pin] connect [[find_iterm $chosen $pin] getNet]
    }
    set successor [scan_successor $chosen]
    [find_iterm $inst SCD] connect [[$chosen findITerm Q] getNet]
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    puts [format "eco: %s on clock net %s after %s in its scan chain, %.0f um away" \
        $name [$clock_net getName] [$chosen getName] [expr {$distance / $dbu}]]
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
# because the flow may have exchanged equal pins of the gate. A copy that repair made of
# the gate (same cell family, same inputs) is rewired the same way.
proc net_source {net} {
    for {set hops 0} {$hops < 100} {incr hops} {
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
set released {}
foreach {iterm reference} $rewires {
    set net [resolve $reference]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}
puts "eco: [expr {[llength $rewires] / 2}] gate inputs rewired"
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
# A new gate takes over the nearest freed gate with the same pins, if that lies nearer to
# where the gate is wanted than its own start place, or within recycle_reach of it with
# ECO_PLACE=pins. The freed gate changes its cell and keeps its name and place, so it
# counts as resized, not added, and sits among the logic that it serves.
set recycle_reach 200.0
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
    lassign [$inst getLocation] start_x start_y
    set best_distance [expr {$placement eq "pins" ? $recycle_reach * $dbu : abs($start_x - $x) + abs($start_y - $y)}]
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

# repair
# Copied logic comes without the buffers of its synthesis, and new and recycled gates keep
# their synthesis sizes, so the design is repaired on placement parasitics.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# legalization
# Every cell that was there before and keeps its cell is locked, so only new, resized and
# recycled cells move. Each of those keeps a site free on both sides, which leaves its
# neighbours' pins room and keeps the npc layers of abutting cells apart.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } elseif {![$inst isFixed]} {
        lappend placed $inst
    }
}
if {[llength $placed]} {
    set_placement_padding -instances [lmap inst $placed {sta::find_instance [$inst getName]}] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

set outside 0
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    if {$x < [$region xMin] || $x >= [$region xMax] || $y < [$region yMin] || $y >= [$region yMax]} { incr outside }
}

if {$routing_round} {
    source flow/groute_common.tcl
    route_globally
    global_route -start_incremental
    incremental_end $build_dir
}

# counts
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
set added [expr {[llength [lmap inst [$block getInsts] {expr {[cell_kind [$inst getMaster]] eq "fill" ? [continue] : 1}}]] - $kept}]
set lines [list \
    [format "%-28s %8d" "cells added" $added] \
    [format "%-28s %8d" "cells of the edit list" [llength $new_insts]] \
    [format "%-28s %8d" "cells resized" $resized] \
    [format "%-28s %8d" "cells removed" [expr {[dict size $before] - $kept}]] \
    [format "%-28s %8d" "registers removed" $removed] \
    [format "%-28s %8d" "gates freed" [llength $swept]] \
    [format "%-28s %8d" "gates recycled" [llength $recycled]] \
    [format "%-28s %8d" "antenna diodes removed" $diodes] \
    [format "%-28s %8d" "cells moved" $moved] \
    [format "%-28s %8.3f %%" "moved of base instances" [expr {100.0 * $moved / [dict size $before]}]] \
    [format "%-28s %8d" "new cells outside region" $outside]]
puts [join $lines \n]
set report [open $build_dir/eco.rpt w]
puts $report [join $lines \n]
close $report
set report [open $build_dir/eco_removed.txt w]
puts $report [join $removed_names \n]
close $report

# Without the routing round the database stops after legalization, with open rows and
# the new nets unrouted.
if {$routing_round} {
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
    design_is_routed -verbose
}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
