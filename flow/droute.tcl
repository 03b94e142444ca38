# Detailed routing

source flow/setup.tcl
set ::clock_tree_built 1
load_stage groute

# The router stops after its sixteenth pass, so that a layout that does not converge still
# reaches the repair stage, whose own detailed route works on what is left.
detailed_route -output_drc $build_dir/droute_drc.rpt -output_maze $build_dir/droute_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 15 -verbose 1

# antennas
# The diodes of the global-routing stage follow the global routes, and the detailed
# routes climb differently (run r09: 423 nets over the ratio after routing). Diodes for
# the routed wires go in here, in the router's own session, since a later session's
# route of a routed database stops on reordered wires and lost pin access.
# Each round's route starts again from its first pass over the nets that got diodes; run
# r10 stopped at ten passes with 26 violations left, so a round has up to twenty.
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    repair_antennas -iterations 1 -ratio_margin $antenna_margin -allow_congestion
    detailed_route -output_drc $build_dir/droute_antenna_drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $build_dir/antennas.rpt

save_stage routed
