# Hand-off constraints of one mode, with the clock tree's latency propagated

source flow/settings.tcl
set mode $::env(MODE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $views_dir/$master.lef }
read_liberty $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters { read_liberty $views_dir/$master.lib }
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $build_dir/handoff/dbf_top_$mode.sdc
