# Timing and electrical repair on the routed database, in incremental rounds, then fill
# and the final views
#
# Each round reads the database and parasitics that the one before left and writes its
# own: ROUND=1 routed to repaired, ROUND=2 repaired to repaired2, ROUND=3 repaired2 to the
# final database. Each runs in a session of its own, after the extraction, because
# extraction reorders the wires and the router rejects reordered wires (DRT-1010).

source flow/setup.tcl
source flow/npc.tcl
source flow/scan.tcl
source flow/incremental.tcl
source flow/sram_drive.tcl
set ::clock_tree_built 1
set round $::env(ROUND)
# START names another database for a round to start from: the live-view ECO ends with the
# last round on its own routed database.
set start [expr {[info exists ::env(START)] ? $::env(START) : [dict get {1 routed 2 repaired 3 repaired2} $round]}]
load_stage $start

# Paths that start at the test pins themselves are never timed in sign-off, where both
# pins are constants in each mode. Left in, the scan enable's path to the clock gates'
# SCE pins led the setup repair of run r11's second round (-0.847 ns), and rebuffering
# its fan-out tree overflowed the resizer's stack. Only these rounds drop them, because
# the floorplan stage requires every endpoint to be constrained.
set_false_path -from [get_ports {test_mode scan_en}]
set_placement_padding -masters $tie_cell -left 1 -right 1

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${start}_$corner.spef
}

proc timing_figures {label} {
    set figures {}
    foreach corner {slow fast} {
        lappend figures [format "%-36s %10.3f ns" "$label setup wns ($corner)" [sta::worst_slack -max -corner $corner]]
        lappend figures [format "%-36s %10.3f ns" "$label setup tns ($corner)" [sta::total_negative_slack -max -corner $corner]]
        lappend figures [format "%-36s %10.3f ns" "$label hold worst ($corner)" [sta::worst_slack -min -corner $corner]]
    }
    puts [join $figures \n]
    return $figures
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A pin as the timing reports print it, whose instance name may be escaped in the database
proc find_iterm {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set term [string range $name [expr {$slash + 1}] end]
    foreach candidate [list $inst_name [string map {\\ ""} $inst_name] [string map {[ \\[ ] \\]} $inst_name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return [$inst findITerm $term] }
    }
    return NULL
}

# One buffer on each net that the report names, between the driver and its loads' centre
proc split_long_nets {report buffer_cell} {
    set block [ord::get_db_block]
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
        set iterm [find_iterm $name]
        if {$iterm eq "NULL"} { error "repair: no pin $name in the database" }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
    }
    close $file

    set count 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {$driver eq "" || ![llength $loads] || [[$driver getMaster] getType] eq "BLOCK"} continue
        lassign [instance_centre $driver] x y
        set load_x 0.0
        set load_y 0.0
        foreach load $loads {
            lassign [instance_centre $load] lx ly
            set load_x [expr {$load_x + $lx / [llength $loads]}]
            set load_y [expr {$load_y + $ly / [llength $loads]}]
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {($x + $load_x) / 2.0 / $dbu}]
        set y [expr {($y + $load_y) / 2.0 / $dbu}]
        set sta_net [sta::find_net $name]
        if {$sta_net eq "NULL"} { set sta_net [sta::find_net [string map {[ \\[ ] \\]} $name]] }
        if {$sta_net eq "NULL"} { error "repair: no net $name in the timing graph" }
        incr count
        insert_buffer -net $sta_net -buffer_cell $buffer_cell -location [list $x $y] \
            -buffer_name split_buffer_$count -net_name split_net_$count
    }
    return $count
}

set figures [timing_figures $start]
report_check_types -max_slew -max_capacitance -violators > $build_dir/repair${round}_electrical_before.rpt

# REPAIR=0 keeps the routed database as it is, up to fill.
set repair $::env(REPAIR)
set incremental_passes 10
if {$repair} {
    # A global route of the whole design first, so that the incremental session starts
    # from routes of every net. Without it the resizer built its trees from routes that
    # missed pins: warnings in the first round, RSZ-0074 and a stop in the second on
    # run r11. The detailed wires stay as they are.
    source flow/groute_common.tcl
    global_route -congestion_iterations 10 -allow_congestion -critical_nets_percentage 0 \
        -congestion_report_file $build_dir/repair${round}_congestion.rpt
    incremental_begin $build_dir
    set before [dict get $incremental cells]
    buffer_scan_inputs
    # The last round repairs slew and capacitance to a margin of 2% of the limits. Run r16
    # ended with misses just over the limits at ss: 1.504 ns against 1.5 ns in sign-off on
    # a pin that the flow's extraction read at 1.50 ns after the round's route, and
    # 82.52 fF against 82.41 fF on a net that the flow did not list. The margin is a few
    # times those differences, for the wires that the round's own route changes.
    if {$round == 3} {
        repair_design -slew_margin 2 -cap_margin 2
    } else {
        repair_design
    }

    # The last round splits the long nets whose slew or capacitance misses survive
    # repair_design on the routed database (run r11: a nand4_4 driving one inverter
    # 490 um away at 1.85 ns), with a buffer halfway between the driver and its loads.
    if {$round == 3} {
        # The SRAM address and mask pins are held to 75% of the views' limit, for the
        # wires that the round's route changes and the margin that the bound asks for.
        # Their drivers are sized before the split below, which in r28 put 92 buffers
        # against the banks' pins, after which the incremental global route ran for
        # over 100 minutes without finishing.
        set sram_target [expr {0.75 * $sram_pin_slew * 1e-9}]
        lappend figures [sram_drive_report "round $round sram pins before" $sram_target]
        lassign [sram_drive $sram_target sky130_fd_sc_hd__buf_8] sized buffered
        lappend figures [format "%-36s %d sized, %d buffered" "round $round sram drivers" $sized $buffered]
        puts [lindex $figures end]

        set misses $build_dir/repair${round}_electrical_design.rpt
        report_check_types -max_slew -max_capacitance -violators > $misses
        set split [split_long_nets $misses sky130_fd_sc_hd__buf_6]
        puts "repair: $split nets split by a buffer"
        lappend figures [format "%-36s %d" "round $round nets split" $split]
    }

    # The resizer builds its trees from the session's global routes, which go stale on a
    # net whose driver was just resized (RSZ-0074 on run r11), so the changed nets are
    # routed globally again between the steps.
    global_route -end_incremental
    global_route -start_incremental

    # Both rounds close setup with a margin for what their own route takes back. Resized
    # cells keep their nets' old parasitics until the next extraction, and the rerouted
    # nets came out longer: round 1 of run r11 repaired to +0.051 ns and read -0.374 ns
    # once routed and extracted. The second round changes far fewer nets.
    set routed_setup_margin [dict get {1 0.05 2 0.15 3 0.15} $round]
    set setup_options {}

    # The later rounds size and clone but add no buffers. A rebuffered net would be
    # timed without parasitics until the next extraction (EST-0027), and its tree would
    # come from a global route gone stale within the same repair.
    if {$round > 1} { lappend setup_options -skip_buffering }

    # The last round clones no gates. In r28 it placed a clone 670 um from the driver of
    # its input, whose net then read 0.23 pF once routed (-1.256 ns at ss), and no later
    # round is left to repair that.
    if {$round == 3} { lappend setup_options -skip_gate_cloning }
    repair_timing -setup -setup_margin $routed_setup_margin {*}$setup_options
    global_route -end_incremental
    global_route -start_incremental
    set hold_margin [expr {$round == 3 ? $last_hold_margin : $repair_hold_margin}]
    repair_timing -hold -hold_margin $hold_margin
    # A hold buffer may since have landed in front of an SRAM pin.
    if {$round == 3} {
        lassign [sram_drive $sram_target sky130_fd_sc_hd__buf_8] sized buffered
        lappend figures [format "%-36s %d sized, %d buffered" "round $round sram drivers after hold" $sized $buffered]
        lappend figures [sram_drive_report "round $round sram pins after" $sram_target]
        puts [join [lrange $figures end-1 end] \n]
    }

    # A cell that abuts a neighbour with npc shapes too close to its own (npc.2) gets a
    # site of room on each side and moves.
    set npc_cells [npc_breaking_cells $build_dir]
    if {[llength $npc_cells]} {
        set_placement_padding -instances [get_cells [lmap inst $npc_cells {$inst getName}]] -left 1 -right 1
    }

    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [incremental_cell_state $inst]} { incr changed }
    }
    if {$changed || [llength $npc_cells]} {
        set result [incremental_end $build_dir $npc_cells]
        puts "repair: round $round, $result"
        lappend figures [format "%-36s %s" "round $round" $result]
    } else {
        global_route -end_incremental
        puts "repair: round $round changed nothing"
        lappend figures "round $round changed nothing"
    }
    set npc_left [llength [npc_breaking_cells $build_dir]]
    if {$npc_left} { error "repair: $npc_left abutments still break npc.2 after legalisation" }
}

if {$round < 3} {
    set written [dict get {1 repaired 2 repaired2} $round]
    write_db $build_dir/$written.odb
    set report [open $build_dir/$written.rpt w]
    puts $report [join $figures \n]
    close $report
    exit
}

# A checkpoint, so that a stop in fill or its checks does not cost the round's route
write_db $build_dir/repaired3.odb

# fill
# The padding of new and moved cells was for legalisation only. Antenna diodes may since
# have landed in it (DPL-0033 on a hold buffer of run r11's third round), so it is cleared
# before fill closes the rows and the placement is checked.
if {$repair} {
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] && $inst ni $npc_cells} continue
        set cell [sta::find_instance [$inst getName]]
        if {$cell eq "NULL"} { error "repair: no instance [$inst getName] in the timing graph" }
        lappend padded $cell
    }
    if {[llength $padded]} { set_placement_padding -instances $padded -left 0 -right 0 }
}
# The tie cells' padding also served legalisation only. A resized driver that the round
# placed beside a locked tie cell failed the placement check on it in r28 (DPL-0033),
# where the npc.2 judge had passed the abutment.
set_placement_padding -masters $tie_cell -left 0 -right 0

# Filler cells close every row, so that wells and rails run unbroken between cells.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
design_is_routed -verbose
check_antennas -report_file $build_dir/repair_antennas.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# final figures
# Extraction reorders the wires, so it comes after the database is written.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
set figures [concat $figures [timing_figures final]]
report_check_types -max_slew -max_capacitance -violators > $build_dir/repair_electrical_after.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $build_dir/final.paths
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 >> $build_dir/final.paths

stage_report final $build_dir/final.rpt 0
set report [open $build_dir/final.rpt a]
set earlier [lmap name {repaired repaired2 eco} {
    expr {[file exists $build_dir/$name.rpt] ? "$build_dir/$name.rpt" : [continue]}}]
if {[llength $earlier]} { puts $report [exec cat {*}$earlier] }
puts $report [join $figures \n]
close $report
