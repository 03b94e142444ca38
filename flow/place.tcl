# Placement repair and legalization

source flow/setup.tcl
source flow/scan.tcl
load_stage global
set_placement_padding -masters $tie_cell -left 1 -right 1

# Buffers beside the banks
# Nets to the SRAM pins ran up to 900 um from their cells, and after routing the pins broke
# their slew and capacitance limits (run r10: din0 at 2.374 ns against 1.5 ns at ss, dout0
# loaded with 32 fF against 27.56 fF). Every connected data, address and control pin gets
# a buffer just outside the bank's halo, so that a standard cell drives each long wire.
set bank_buffer sky130_fd_sc_hd__buf_2
set bank_count 0
set bank_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue
        set driven 0
        set loads 0
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {[$other isOutputSignal]} {
                if {![string match *__conb_* [[[$other getInst] getMaster] getName]]} { set driven 1 }
            } else {
                incr loads
            }
        }
        if {[$iterm isOutputSignal] ? !$loads : !$driven} continue
        lappend bank_pins $inst $iterm
    }
}
foreach {inst iterm} $bank_pins {
    set macro_box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
    set offset [expr {$macro_halo + 2.0}]
    if {$y - [$macro_box yMin] / 1000.0 < 2.0} {
        set y [expr {[$macro_box yMin] / 1000.0 - $offset}]
    } elseif {[$macro_box yMax] / 1000.0 - $y < 2.0} {
        set y [expr {[$macro_box yMax] / 1000.0 + $offset}]
    } elseif {$x - [$macro_box xMin] / 1000.0 < 2.0} {
        set x [expr {[$macro_box xMin] / 1000.0 - $offset}]
    } else {
        set x [expr {[$macro_box xMax] / 1000.0 + $offset}]
    }
    set pin_name "[$inst getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]"
    if {[$iterm isOutputSignal]} {
        insert_buffer -buffer_cell $bank_buffer -net [[$iterm getNet] getName] -location [list $x $y] \
            -buffer_name bank_buffer_$bank_count -net_name bank_wire_$bank_count
    } else {
        insert_buffer -buffer_cell $bank_buffer -load_pins [get_pins $pin_name] -location [list $x $y] \
            -buffer_name bank_buffer_$bank_count -net_name bank_wire_$bank_count
    }
    incr bank_count
}
puts "place: $bank_count SRAM pins buffered"

# electrical repair
buffer_scan_inputs
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
estimate_parasitics -placement
repair_design
detailed_placement
write_db $build_dir/place_legal.odb

# setup repair on legal placement
# Repair works through the worst fifth of the failing endpoints, which bounds its run time
# while the edge loop is still far from closing.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 20
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $build_dir/place.paths
save_stage place
