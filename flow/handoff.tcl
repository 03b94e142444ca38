# Hand-off views at one corner: SPEF, Liberty timing model and SDC, and the abstract LEF
#
# Each corner runs in a session of its own, because with several corners loaded the fast
# view takes the slow clock-to-output and would hide hold misses at the chip level.

source flow/settings.tcl
set corner $::env(CORNER)
set corner_lib [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
set extraction [dict get {ss max tt nom ff min} $corner]
set out_dir $build_dir/handoff

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $views_dir/$master.lef }
read_liberty $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_lib.lib
foreach master $sram_masters { read_liberty $views_dir/$master.lib }
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The driving cells of the SDC model the block's neighbours in the flow only. A view that
# kept them would add their delay to every arc at the chip level.
set_input_transition 0.0 [all_inputs]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extraction.calibre
write_spef $out_dir/dbf_top_$corner.spef
read_spef $out_dir/dbf_top_$corner.spef

write_timing_model -library_name dbf_top_$corner -cell_name dbf_top $out_dir/dbf_top_$corner.lib
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/dbf_top.lef
}
