# Global routing, antenna repair and repair on routed parasitics

source flow/setup.tcl
set ::clock_tree_built 1
load_stage cts_routed
source flow/groute_common.tcl
route_globally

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
