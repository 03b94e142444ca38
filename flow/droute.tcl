# Detailed routing, fill and the final database, netlist and DEF

source flow/setup.tcl
set ::clock_tree_built 1
load_stage groute

# The router stops after its second pass, so that a congested layout still reaches a
# database, a GDS and sign-off, which then count what is left. On the outline for
# 36% (run r08) the first pass took 30 minutes and left about 955,000 violations.
detailed_route -output_drc $build_dir/droute_drc.rpt -output_maze $build_dir/droute_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 1 -verbose 1
check_antennas -report_file $build_dir/antennas.rpt

# fill
# Filler cells close every row, so that wells and rails run unbroken between cells.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

design_is_routed -verbose
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
