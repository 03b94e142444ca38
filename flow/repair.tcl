# Timing and electrical repair on the routed database, fill and the final views

source flow/setup.tcl
source flow/npc.tcl
source flow/scan.tcl
set ::clock_tree_built 1
load_stage routed
set_placement_padding -masters $tie_cell -left 1 -right 1

# extracted parasitics
# The routed database is extracted in a session of its own (flow/extract.tcl).
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/routed_$corner.spef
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

set figures [timing_figures routed]
report_check_types -max_slew -max_capacitance -violators > $build_dir/repair_electrical_before.rpt

# repair
# Cells that the repair leaves alone are locked while the new and resized ones are
# legalised, so only those move and only their nets are routed again.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc cells_changed_since {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc lock_cells {before {free {}}} {
    set free_names [lmap inst $free {$inst getName}]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && ![$inst isFixed] && $name ni $free_names} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

# REPAIR=0 keeps the routed database as it is, up to fill.
set repair $::env(REPAIR)
if {$repair} {
    set before [cell_snapshot]
    global_route -start_incremental
    buffer_scan_inputs
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $repair_hold_margin
    # New cells keep a site clear on each side, which leaves their neighbours' pins room.
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
    }
    if {[llength $added]} { set_placement_padding -instances [get_cells $added] -left 1 -right 1 }
    # A cell that abuts a neighbour with npc shapes too close to its own (npc.2) gets a
    # site of room on each side and moves; all else that the repair left alone stays.
    set npc_cells [npc_breaking_cells $build_dir]
    if {[llength $npc_cells]} {
        set_placement_padding -instances [get_cells [lmap inst $npc_cells {$inst getName}]] -left 1 -right 1
    }
    lock_cells $before $npc_cells
    detailed_placement
    unlock_cells
    set npc_left [llength [npc_breaking_cells $build_dir]]
    if {$npc_left} { error "repair: $npc_left abutments still break npc.2 after legalisation" }
    puts "repair: [llength [cells_changed_since $before]] cells added, resized or moved"
    global_route -end_incremental -congestion_report_file $build_dir/repair_congestion.rpt
}

# route
# A route of only the changed nets over the routed database did not serve: on run r09's
# database it stopped on DRT-1231 at a flop's reset pin whose net the repair had not
# touched, and once that net was routed again it stayed at about 3,300 shorts and
# spacing faults over twenty passes. The stage keeps the global routes as guides and
# routes every signal net again, as the detailed-routing stage does, then repairs
# antennas in the same session.
if {$repair} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    puts "repair: $unrouted nets to route again"
    detailed_route -output_drc $build_dir/repair_drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter 20 -verbose 1
    for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
        repair_antennas -iterations 1 -ratio_margin $antenna_margin -allow_congestion
        detailed_route -output_drc $build_dir/repair_antenna_drc.rpt -drc_report_iter_step 5 \
            -droute_end_iter 20 -verbose 1
    }
}
check_antennas -report_file $build_dir/repair_antennas.rpt

# fill
# Filler cells close every row, so that wells and rails run unbroken between cells.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
design_is_routed -verbose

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
puts $report [join $figures \n]
close $report
