# Incremental placement and routing round on a routed database

proc incremental_cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc incremental_net_terms {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set nets [$net getName] [lsort $terms]
    }
    return $nets
}

proc incremental_unrouted_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} { incr count }
    }
    return $count
}

proc incremental_find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    return $net
}

proc incremental_unroute {names} {
    set count 0
    foreach name $names {
        set net [incremental_find_net $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# router's checker on the whole database, marker to its nets
proc incremental_check {path} {
    drt::check_drc -output_file $path
    set markers [dict create]
    set file [open $path]
    set type ""
    set sources ""
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)} $line -> type]} continue
        if {[regexp {^srcs: (.*)} $line -> sources]} continue
        if {[string match "bbox = *" $line]} {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.*)} $source -> name]} { lappend nets $name }
            }
            dict set markers "$type | $sources | $line" $nets
        }
    }
    close $file
    return $markers
}

# markers that the database did not have before the edit
proc incremental_new_markers {path} {
    global incremental
    set baseline [dict get $incremental markers]
    set found [dict create]
    dict for {marker nets} [incremental_check $path] {
        if {![dict exists $baseline $marker]} { dict set found $marker $nets }
    }
    return $found
}

# The router stops with DRT-1231 on an untouched pin whose existing met1 wire ends on
# the pin shape at the edge of a routing window while the pin's access point lies in
# the next window (filter.seq.compute_done RESET_B on run r10, even with no edit at
# all). That net loses its wires and the route starts again.
proc incremental_detailed_route {work name passes {seed ""}} {
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        set output ""
        set command [list detailed_route -output_drc $work/${name}_drc.rpt -drc_report_iter_step 5 \
            -droute_end_iter $passes -verbose 1]
        if {$seed ne ""} { lappend command -or_seed $seed }
        set failed [catch {tee -variable output $command} message]
        set counts [lmap {line count} [regexp -all -inline {Number of violations = (\d+)} $output] {set count}]
        puts "incremental: $name attempt $attempt, violations by pass: [join $counts { }]"
        if {!$failed} return
        set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {set pin}]]
        if {![llength $pins]} { error $message }
        set nets {}
        foreach pin $pins {
            set block [ord::get_db_block]
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ ""} $pin]] }
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
        if {![incremental_unroute $nets]} { error $message }
        puts "incremental: DRT-1231 on $pins, [join $nets { }] routed again"
    }
    error "incremental: $name did not finish after $attempt attempts"
}

# The router's own count is not the result. It keeps markers whose wires it has since
# moved, and carries them into the next route of the session (run r10's repair: 10,121
# after every one of three routes, none of them in the database). The written database
# is checked instead, and the nets of any violation that is really there are routed again.
# The router is deterministic, so a net that comes back with the same marker is routed
# the last time with another seed for the order of its ripup and reroute (run r14's
# first repair round: one met5 wire along a VSS strap, the same four shorts after each
# of two routes). What is left after that is written to NAME_left.rpt and counted in
# ::incremental_left, and the round goes on: the stage report gives the count, and
# sign-off's DRC judges the database.
# A signal net that the router lays on met5 along a supply strap (run r14: one wire on
# the edge of a VSS strap, the same four shorts after three routes) has a global-route
# guide there that the strap leaves no legal track in. Its met5 guides are moved to
# met3, the next layer down of the same direction, and the vias up to met5 dropped, so
# that the next route runs below the strap. This comes at the first route again: in run
# r16 a second route on the same guides left the same shorts, twice.
proc incremental_lower_guides {markers} {
    set tech [[ord::get_db] getTech]
    set met3 [$tech findLayer met3]
    set lowered {}
    dict for {marker nets} $markers {
        if {![regexp {on Layer met5$} $marker] || ![regexp {net:(VDD|VSS)\M} $marker]} continue
        foreach name $nets {
            if {$name in {VDD VSS} || $name in $lowered} continue
            set net [incremental_find_net $name]
            if {$net eq "NULL"} continue
            foreach guide [$net getGuides] {
                set layer [[$guide getLayer] getName]
                set via [[$guide getViaLayer] getName]
                if {$layer eq "met5" && $via eq "met5"} {
                    odb::dbGuide_create $net $met3 $met3 [$guide getBox] [$guide isCongested]
                    odb::dbGuide_destroy $guide
                } elseif {$via eq "met5"} {
                    odb::dbGuide_destroy $guide
                }
            }
            lappend lowered $name
        }
    }
    return $lowered
}

proc incremental_route {work name passes} {
    global incremental
    incremental_detailed_route $work $name $passes
    set rounds 3
    set previous {}
    for {set round 0} {$round < $rounds} {incr round} {
        set markers [incremental_new_markers $work/${name}_check.rpt]
        puts "incremental: $name, [dict size $markers] violations in the database"
        if {![dict size $markers]} return
        # The same markers after a route again: an unseeded route repeats itself, so the
        # seeded route comes next (the ECO's trial on run r14's database: one li1 marker
        # through all three routes).
        set keys [lsort [dict keys $markers]]
        if {$round > 0 && $keys eq $previous} { set round [expr {$rounds - 1}] }
        set previous $keys
        set nets [lsort -unique [concat {*}[dict values $markers]]]
        puts "incremental: $name, [incremental_unroute $nets] nets of those violations routed again"
        set lowered [incremental_lower_guides $markers]
        if {[llength $lowered]} { puts "incremental: $name, met5 guides of [join $lowered { }] moved to met3" }
        set seed [expr {$round == $rounds - 1 ? 7 : ""}]
        incremental_detailed_route $work ${name}_again$round $passes $seed
    }
    set markers [incremental_new_markers $work/${name}_check.rpt]
    set left [dict size $markers]
    if {$left} {
        set file [open $work/${name}_left.rpt w]
        puts $file [join [dict keys $markers] \n]
        close $file
        incr ::incremental_left $left
        puts "incremental: WARNING $name left $left violations in the database, listed in ${name}_left.rpt"
        # They are counted once: the later routes of the session (the antenna rounds) take
        # them as the database's own and do not route their nets again for them.
        dict for {marker nets} $markers { dict set incremental markers $marker $nets }
    }
}

set ::incremental_left 0

proc incremental_begin {work} {
    global incremental
    set block [ord::get_db_block]

    # Filler goes, so that legalisation can use its sites. The caller places it again.
    set fill 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill }
    }
    if {$fill} { remove_fillers }

    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [incremental_cell_state $inst]
    }
    set incremental [dict create start [clock seconds] fill $fill cells $cells \
        nets [incremental_net_terms] unrouted [incremental_unrouted_count] markers {}]
    dict set incremental markers [incremental_check $work/incremental_begin_check.rpt]
    puts "incremental: $fill fill cells removed, [dict size [dict get $incremental markers]] markers before the edit"

    global_route -start_incremental
}

proc incremental_end {work {free {}}} {
    global incremental antenna_margin
    set block [ord::get_db_block]
    set cells [dict get $incremental cells]

    # legalisation of new and resized cells
    # New cells keep a site clear on each side, which leaves their neighbours' pins room.
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells [$inst getName]]} { lappend added [$inst getName] }
    }
    if {[llength $added]} { set_placement_padding -instances [get_cells $added] -left 1 -right 1 }
    set free_names [dict create]
    foreach inst $free { dict set free_names [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_names $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # nets to route again
    set changed {}
    set counts [dict create new 0 resized 0 moved 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            dict incr counts new
        } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            dict incr counts resized
        } elseif {[dict get $cells $name] ne [incremental_cell_state $inst]} {
            dict incr counts moved
        } else {
            continue
        }
        lappend changed $inst
    }
    set names [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
        }
    }
    set before [dict get $incremental nets]
    dict for {name terms} [incremental_net_terms] {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} { dict set names $name 1 }
    }
    incremental_unroute [dict keys $names]

    # Untouched nets can have met1 where a resized or moved cell has now landed (run r10's
    # repair: 19 nets, 73 shorts and spacing faults). Those nets are routed again too.
    set markers [incremental_new_markers $work/incremental_placed_check.rpt]
    set crossing [incremental_unroute [lsort -unique [concat {*}[dict values $markers]]]]
    puts "incremental: [dict size $markers] violations after legalisation, $crossing more nets routed again"

    global_route -end_incremental -congestion_report_file $work/incremental_congestion.rpt
    set rerouted [expr {[incremental_unrouted_count] - [dict get $incremental unrouted]}]

    # routing and antennas
    # The router's own count flattens on markers that the database no longer has, so a
    # caller can bound its passes (::incremental_passes) and leave the rest to the check.
    set passes [expr {[info exists ::incremental_passes] ? $::incremental_passes : 20}]
    incremental_route $work incremental $passes
    for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
        repair_antennas -iterations 1 -ratio_margin $antenna_margin -allow_congestion
        incremental_route $work incremental_antenna$round $passes
    }
    check_antennas -report_file $work/incremental_antennas.rpt

    set minutes [expr {([clock seconds] - [dict get $incremental start]) / 60.0}]
    puts [format "incremental: %d cells new, %d resized, %d moved; %d nets routed again; %.1f minutes" \
        [dict get $counts new] [dict get $counts resized] [dict get $counts moved] $rerouted $minutes]
    return [list new [dict get $counts new] resized [dict get $counts resized] \
        moved [dict get $counts moved] rerouted $rerouted minutes $minutes fill [dict get $incremental fill] \
        violations_left $::incremental_left]
}
