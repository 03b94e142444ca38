# Global routing, antenna repair and repair on routed parasitics

source flow/setup.tcl
source flow/clock_balance.tcl
set ::clock_tree_built 1
load_stage cts
set_placement_padding -masters $tie_cell -left 1 -right 1

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets route at the default width and spacing. The tree's wider rule costs tracks
# that this floorplan does not have, and the router drops it net by net anyway, each time
# rerouting from the start.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# The routing demand of this floorplan exceeds its capacity (run r05: 398,000 overflowing
# track segments before rip-up), so the stage keeps the congested routes, writes the
# overflow into its log and lets detailed routing show the damage. Timing-driven
# rerouting is off, because each of its passes stalled for over ten minutes there.
# The router's rip-up passes can stop with GRT-0229 (an edge's usage wraps to 65535) on
# this floorplan, seen on two of seven placements, so the stage then keeps the
# pattern route of a second call.
proc route_globally {} {
    global build_dir
    if {[catch {global_route -congestion_iterations 10 -allow_congestion -critical_nets_percentage 0 \
            -congestion_report_file $build_dir/groute_congestion.rpt -verbose} message]} {
        puts "groute: rip-up stopped ($message), routing again without it"
        global_route -congestion_iterations 0 -allow_congestion -critical_nets_percentage 0 \
            -congestion_report_file $build_dir/groute_congestion.rpt -verbose
    }
    puts "groute: [clock format [clock seconds] -format %T] routed"
}
route_globally

# Gated subtrees again
# On global-route parasitics the subtrees behind the clock gates read up to 0.56 ns apart
# (run r10), where the tree stage's placement estimate had them within 0.2 ns, so they are
# balanced once more here. Buffer insertion stops on global-route parasitics during an
# incremental route (EST-0104), so each round edits on the placement estimate and routes
# the whole design again (under a minute).
estimate_parasitics -global_routing
set balance_prefix clock_gate_routed
balance_subtrees {estimate_parasitics -placement} \
    {detailed_placement; route_globally; estimate_parasitics -global_routing}
puts "groute: [clock format [clock seconds] -format %T] subtrees balanced"

proc routed_figures {label} {
    set figures {}
    foreach corner {slow fast} {
        lappend figures [format "%-36s %10.3f ns" "$label setup wns ($corner)" [sta::worst_slack -max -corner $corner]]
        lappend figures [format "%-36s %10.3f ns" "$label setup tns ($corner)" [sta::total_negative_slack -max -corner $corner]]
        lappend figures [format "%-36s %10.3f ns" "$label hold worst ($corner)" [sta::worst_slack -min -corner $corner]]
    }
    puts [join $figures \n]
    return $figures
}

estimate_parasitics -global_routing
set figures [routed_figures "global-routed"]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $build_dir/groute_before.paths
report_checks -path_delay min -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $build_dir/groute_before.paths

# repair on global-route parasitics
# The placement estimate routes every wire on met2 in a straight line, and the routed
# wires read over a nanosecond worse (run r09: setup +0.027 ns after the tree, -1.533 ns
# on global-route parasitics). Repair here changes placement, so each round legalises
# the new cells and routes only their nets again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/groute_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 50
repair_timing -hold -hold_margin $repair_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/groute_congestion_timing.rpt
estimate_parasitics -global_routing
set figures [concat $figures [routed_figures "repaired"]]
puts "groute: [clock format [clock seconds] -format %T] repaired"

# antennas
# Diodes go in before detailed routing, so that one detailed route serves them. The
# macro views carry a gate area on every input, so nets into the banks are judged too.
repair_antennas -iterations 5 -ratio_margin $antenna_margin -allow_congestion
check_antennas -report_file $build_dir/groute_antennas.rpt
puts "groute: [clock format [clock seconds] -format %T] antennas repaired"
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $build_dir/groute.paths
save_stage groute

# routed-parasitics figures beside the stage report's placement estimate
set report [open $build_dir/groute.rpt a]
puts $report [join $figures \n]
close $report
