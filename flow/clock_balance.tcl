# Balancing of the subtrees behind the clock gates
#
# A gate whose registers arrive early on average gets a chain of small clock buffers at
# its clock input. A gate whose registers arrive late takes its clock one level further
# up the tree, from the net ahead of the buffer that drove it (run r10: the window gate's
# 1,280 registers arrived 0.86 ns after the ungated ones at ss, routed).

set balance_delay_cell sky130_fd_sc_hd__clkbuf_1
set balance_tolerance 0.1
set balance_hoist 0.2
set balance_count 0

proc clock_gate_above {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return "" }
    for {set hops 0} {$hops < 60} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        if {[string match *lclkp* [[$source getMaster] getName]]} { return [$source getName] }
        set iterm [$source findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc subtree_means {} {
    sta::worst_slack -max
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} { error "clocks: no arrival at [get_full_name $pin]" }
        dict lappend arrivals [clock_gate_above $inst] [expr {[$path arrival] * 1e9}]
    }
    set means [dict create]
    dict for {gate values} $arrivals {
        dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# The buffers are made in the database rather than by insert_buffer, which stops on
# global-route parasitics (EST-0104).
proc delay_gate {gate count} {
    global balance_delay_cell balance_count balance_prefix
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $balance_delay_cell]
    set clock_pin [[$block findInst $gate] findITerm CLK]
    lassign [[$block findInst $gate] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name ${balance_prefix}_$balance_count
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        set upstream [$clock_pin getNet]
        $clock_pin disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $net
        $clock_pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr balance_count
    }
}

proc hoist_gate {gate} {
    return [hoist_pin [[[ord::get_db_block] findInst $gate] findITerm CLK]]
}

# The pin moves to the net ahead of the clock buffer that drives it. A buffer left with
# no load is removed.
proc hoist_pin {iterm} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq "" || ![string match *__clkbuf* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[llength [$parent getBTerms]]} { return 0 }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $parent
    if {[llength [$old_net getITerms]] == 1} {
        set buffer [$driver getInst]
        foreach pin [$buffer getITerms] { $pin disconnect }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
    }
    return 1
}

# Edits of each round go between the two scripts, which legalise the new cells and bring
# the parasitics up to date.
proc balance_subtrees {begin end} {
    global balance_tolerance balance_hoist
    set means [subtree_means]
    set target [dict get $means ""]
    set steps [dict create]
    for {set round 0} {$round < 4} {incr round} {
        uplevel #0 $begin
        set added {}
        set hoisted {}
        dict for {gate mean} $means {
            if {$gate eq ""} continue
            if {$mean > $target + $balance_hoist} {
                if {[hoist_gate $gate]} { lappend hoisted $gate $mean }
                continue
            }
            if {$mean > $target - $balance_tolerance} continue
            set step [expr {[dict exists $steps $gate] ? [dict get $steps $gate] : 0.2}]
            set count [expr {max(1, int(round(($target - $mean) / $step)))}]
            delay_gate $gate $count
            lappend added $gate $count $mean
        }
        uplevel #0 $end
        if {![llength $added] && ![llength $hoisted]} break
        set means [subtree_means]
        foreach {gate count before} $added {
            set step [expr {([dict get $means $gate] - $before) / $count}]
            if {$step <= 0} { error "clocks: buffers ahead of $gate added no delay" }
            dict set steps $gate $step
            puts [format "clocks: %s %d buffers, %.3f to %.3f ns, target %.3f" $gate $count $before [dict get $means $gate] $target]
        }
        foreach {gate before} $hoisted {
            puts [format "clocks: %s one level up, %.3f to %.3f ns, target %.3f" $gate $before [dict get $means $gate] $target]
        }
    }
    dict for {gate mean} $means {
        puts [format "clocks: subtree %s mean %.3f ns" [expr {$gate eq "" ? "ungated" : $gate}] $mean]
    }
}
