# Flow settings, by stage

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dbf"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set top dbf_top

# kit
set kit_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set views_dir $build_dir/views
# The flow's copy of the cell LEF (flow/views.tcl): the antenna diode without a gate area
set cell_lef $views_dir/sky130_fd_sc_hd.lef
set antenna_diode sky130_fd_sc_hd__diode_2
set slow_lib $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# SRAM address and mask pin limit in ns, derived in the constraints
set sram_pin_slew 0.080
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set site unithd

# Cells kept out of every stage. Probe cells carry metal on all layers, low-power cells
# need a second supply, and enable flops have only slow scan twins.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
}

# synthesis
set synth_delay_ps 12500
set synth_driver sky130_fd_sc_hd__buf_4
set synth_load_ff 20

# floorplan
# Utilization counts standard cells, buffers, clock tree and taps over the core area
# outside the macros. The scan netlist is scaled by the growth that repair and the tree
# still add, so that the finished layout lands on the target.
set target_utilization 0.48

# The outline is sized for a lower utilization than the target. At 48% no arrangement
# routed (runs r05 to r07), so the target stays listed as missed and the layout is
# built on an outline with more routing room.
set outline_utilization [expr {[info exists ::env(OUTLINE_UTILIZATION)] ? $::env(OUTLINE_UTILIZATION) : 0.30}]
set aspect_ratio 1.6
set growth 1.26
set core_margin 10.0
set tap_distance 14.0
set luma_bank_names *luma_bank*
set chroma_bank_names *chroma_bank*
set macro_halo 4.0
set macro_gap 60.0
set south_channel 30.0
set north_channel 50.0
set sram_grid 6.9
set sram_top_offset 0.8
set eco_region_density 0.30
set eco_region_size 80.0
set eco_region_offset {120.0 -100.0}
set pin_pitch_tracks 6
set mouth_density 0.20
set pin_channel_density 0.20

# Arrangement
# rows: release 1.0, two rows of four banks with wide gaps, on the outline above.
# tight-rows: two rows of four on the die area goal at 1.7:1, with narrow gaps that
# carry the north pins and the scan pins moved to the west edge.
# ring: rows of three banks along the north and south edges, one bank in the middle of
# the west and east edges and the parameter RAM at the south row's east end, at 1.6:1.
# island: as the ring, with the east edge's bank beside the west one, so that the two
# stand as an island in the band's west half.
# The floorplan check holds each arrangement to its own strips, margins and clearances.
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "rows"}]
set check_strip 40.0
set check_edge 10.0
set check_clearance 45.0
set scan_side south
switch $floorplan {
    rows {}
    tight-rows {
        set die_area 4580000.0
        set aspect_ratio 1.70
        set core_margin 2.72
        set south_channel 15.0
        set north_channel 15.0
        set outer_strip 10.0
        set row_min_width 14.0
        set pin_pitch_tracks 3
        set north_pin_pitch_tracks 1
        set check_strip 12.0
        set check_clearance 13.0
        set scan_side west
    }
    ring - island {
        set die_area 4580000.0
        set aspect_ratio 1.60
        set macro_gap 50.0
        set south_channel 30.0
        set north_channel 30.0
        set ram_strip 6.0
        set west_channel 230.0
        set row_min_width 14.0
        set pin_pitch_tracks 3
        set check_strip 10.0
        set check_clearance 37.5
    }
    default { error "unknown floorplan $floorplan" }
}
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} { set die_area $::env(DIE_AREA) }
if {[info exists ::env(ASPECT)] && $::env(ASPECT) ne ""} { set aspect_ratio $::env(ASPECT) }

# scan
set scan_chains 8
set scan_band 50.0
set sync_names *_reset.*stage*

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.28
set met5_pitch 27.2

# placement
set place_density 0.52
set place_slew_margin 40
set place_cap_margin 40
set setup_margin 0.0
set signal_layers {met1 met5}
set clock_layers {met3 met5}

# global routing
# Capacity held back per layer, most on met1 and met2, where the cell pins and rails
# already take tracks.
set route_adjustments {met1 0.30 met2 0.25 met3 0.10 met4 0.10 met5 0.10}

# Layer RC of the global-route estimate, capacitance in pF/um and resistance in kohm/um
# Fitted to the slow extraction of run r11. Capacitance is the kit's figure times the
# ratio of extracted to estimated capacitance per global-route micron on nets of 55 um
# and longer, which carry the critical stages. Resistance is the max-corner value of the
# extraction rules times the ratio of routed to global-route length on each layer.
set route_layer_rc {
    met1 2.056e-04 1.341e-03
    met2 1.445e-04 1.275e-03
    met3 2.478e-04 1.959e-04
    met4 1.960e-04 1.691e-04
    met5 2.632e-04 1.981e-05
}
set route_via_resistance {mcon 9.30e-3 via 4.50e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}

# repair on the routed database
set repair_hold_margin 0.03

# The last round repairs hold to a wider margin, because sign-off read an input port's
# hold path at ff 0.053 ns below the flow's own extraction at the least (run r11).
set last_hold_margin 0.08

set antenna_margin 30
