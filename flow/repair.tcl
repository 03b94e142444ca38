# Timing and electrical repair on the routed database, in incremental rounds, then fill
# and the final views
#
# ROUND=1 repairs the routed database and writes repaired.odb. ROUND=2 reads that
# database's own parasitics, repairs what the first round's routing left, and writes the
# final database. Each round runs in a session of its own, after the extraction, because
# extraction reorders the wires and the router rejects reordered wires (DRT-1010).

source flow/setup.tcl
source flow/npc.tcl
source flow/scan.tcl
source flow/incremental.tcl
set ::clock_tree_built 1
set round $::env(ROUND)
set start [expr {$round == 1 ? "routed" : "repaired"}]
load_stage $start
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

set figures [timing_figures $start]
report_check_types -max_slew -max_capacitance -violators > $build_dir/repair${round}_electrical_before.rpt

# REPAIR=0 keeps the routed database as it is, up to fill.
set repair $::env(REPAIR)
set incremental_passes 10
if {$repair} {
    incremental_begin $build_dir
    set before [dict get $incremental cells]
    buffer_scan_inputs
    repair_design

    # The first round also closes setup, with a margin for what its own route takes
    # back. The second keeps the first round's timing and repairs only what routing
    # left of slew, capacitance and hold.
    if {$round == 1} {
        set routed_setup_margin 0.05
        repair_timing -setup -setup_margin $routed_setup_margin
    }
    repair_timing -hold -hold_margin $repair_hold_margin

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

if {$round == 1} {
    write_db $build_dir/repaired.odb
    set report [open $build_dir/repaired.rpt w]
    puts $report [join $figures \n]
    close $report
    exit
}

# fill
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
puts $report [exec cat $build_dir/repaired.rpt]
puts $report [join $figures \n]
close $report
