# Clock trees, then timing repair against the built trees

source flow/setup.tcl
source scripts/clock_report.tcl
source flow/clock_balance.tcl
source flow/scan.tcl
load_stage place
set_placement_padding -masters $tie_cell -left 1 -right 1

# Scan outputs are driven by their chains alone.
remove_unloaded_ties

# trees
# clk and cfg_clk each get a tree from their own port. The SRAM clock pins are sinks of
# the clk tree, and the builder balances them against the registers by their Liberty
# insertion delay.
set root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -repair_clock_nets

# The tree's root buffers stand at the centre of their sinks, far from the clock pins, so
# each pin gets a strong buffer of its own to drive the wire to them. Left to the port,
# the clk wire carried 0.9 pF (run r08). Buffering every long clock wire instead
# (repair_clock_nets) spread the clk skew to 3.5 ns.
foreach port {clk cfg_clk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell $root_buffer -net [[$bterm getNet] getName] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_pin_wire \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Registers on trunk nets
# The builder leaves a few registers on long nets that also drive the next level of the
# tree, where their clock pins see the trunk's slew (run r10: 245 ps at tt against 150 ps
# on a 581 um net). Registers of such a net within 100 um of each other get a leaf
# buffer at their centre.
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_reach 100.0
set trunk_length 300.0
set leaf_count 0
set trunk_groups {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / 1000.0 < $trunk_length} continue
    set registers {}
    set trunk 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[[$iterm getInst] getMaster] getName]
        if {[string match *__clkbuf_* $name] || [string match *__clkdlybuf* $name]} {
            set trunk 1
        } elseif {[string match *__sdf* $name] || [string match *__df* $name]} {
            lappend registers $iterm
        }
    }
    if {!$trunk} continue
    set clusters {}
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set placed 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] seed_x seed_y members
            if {abs($x - $seed_x) + abs($y - $seed_y) < $leaf_reach * 1000} {
                lset clusters $index [list $seed_x $seed_y [concat $members [list $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend clusters [list $x $y [list $iterm]] }
    }
    foreach cluster $clusters { lappend trunk_groups [lindex $cluster 2] }
}
foreach registers $trunk_groups {
    set x 0.0
    set y 0.0
    foreach iterm $registers {
        set location [[$iterm getInst] getLocation]
        set x [expr {$x + [lindex $location 0] / 1000.0}]
        set y [expr {$y + [lindex $location 1] / 1000.0}]
    }
    set pins [lmap iterm $registers {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins \
        -location [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]] \
        -buffer_name clock_leaf_buffer_$leaf_count -net_name clock_leaf_$leaf_count
    incr leaf_count
}
puts "clocks: $leaf_count register groups moved off trunk nets"

# SRAM clock pins
# The builder's delay buffers for the banks each drive two or three banks up to 1,800 um
# apart (run r10). Each bank's clock pin gets a buffer of its own beside the pin, so the
# long wire ends at a buffer input and the bank sees a sharp edge.
set bank_clock_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk0]
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set offset [expr {$macro_halo + 2.0}]
    if {$x - [$macro_box xMin] / 1000.0 < 2.0} {
        set x [expr {[$macro_box xMin] / 1000.0 - $offset}]
    } elseif {[$macro_box xMax] / 1000.0 - $x < 2.0} {
        set x [expr {[$macro_box xMax] / 1000.0 + $offset}]
    } elseif {$y - [$macro_box yMin] / 1000.0 < 2.0} {
        set y [expr {[$macro_box yMin] / 1000.0 - $offset}]
    } else {
        set y [expr {[$macro_box yMax] / 1000.0 + $offset}]
    }
    insert_buffer -buffer_cell $root_buffer -load_pins [get_pins [$inst getName]/clk0] -location [list $x $y] \
        -buffer_name bank_clock_buffer_$bank_clock_count -net_name bank_clock_$bank_clock_count
    incr bank_clock_count
}
puts "clocks: $bank_clock_count SRAM clock pins buffered"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Gated subtrees
# The tree builder balances the subtrees behind the clock gates only roughly (their mean
# arrivals at ss spread over 1.4 ns), so each gate is moved towards the mean of the
# registers that no gate drives (flow/clock_balance.tcl). The global-routing stage does
# it again on routed parasitics.
set balance_prefix clock_gate_delay
balance_subtrees {} {detailed_placement; estimate_parasitics -placement}

# The new buffers make the banks late by a buffer's delay, so a bank that arrives late
# takes its buffer's input from the net ahead of the builder's delay buffer.
set register_mean [clock_sink_mean core_clk]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk0]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set arrival [expr {[$path arrival] * 1e9}]
    if {$arrival < $register_mean + $balance_hoist} continue
    set buffer [[[$inst findITerm clk0] getNet] getITerms]
    foreach candidate $buffer {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {[hoist_pin [$driver findITerm A]]} {
        puts [format "clocks: %s one level up from %.3f ns, registers at %.3f" [$inst getName] $arrival $register_mean]
    }
}
detailed_placement
estimate_parasitics -placement

# clk and cfg_clk balanced
# The two clocks are aligned at the pins, and every crossing is timed in one core period,
# so the tree that arrives earlier on average at the slow corner is delayed at its root by
# a chain of clock delay buffers.
set root_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set block [ord::get_db_block]
set delay_count 0
set tolerance 0.05

proc clock_lag {} {
    set lag [expr {[clock_sink_mean core_clk] - [clock_sink_mean cfg_clk]}]
    puts [format "clocks: cfg_clk arrives %.3f ns before clk" $lag]
    return $lag
}

proc delay_clock_root {port count} {
    global root_delay_cell block delay_count
    set net [[$block findBTerm $port] getNet]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $root_delay_cell -net [$net getName] \
            -buffer_name ${port}_delay_$delay_count -net_name ${port}_delay_${delay_count}_out \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        incr delay_count
    }
    estimate_parasitics -placement
}

set lag [clock_lag]
set early [expr {$lag > 0 ? "cfg_clk" : "clk"}]
set count 1
for {set round 0} {$round < 8 && abs($lag) > $tolerance} {incr round} {
    delay_clock_root $early $count
    set previous $lag
    set lag [clock_lag]
    if {$lag * $previous < 0} break

    # The first buffer drives the whole tree and adds most. Later ones drive a buffer
    # alike, so the chain is sized from the delay of the last ones added.
    set step [expr {(abs($previous) - abs($lag)) / $count}]
    if {$step <= 0} { error "clocks: buffers at the root of $early added no delay" }
    set count [expr {max(1, int(round(abs($lag) / $step)))}]
}
detailed_placement

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
set hold_margin 0.02
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 20
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $build_dir/cts.paths
save_stage cts

# The figures go into the run record. The routed database is judged by make clock-report.
if {[catch {report_clocks $build_dir/cts.clocks} message]} { puts "clocks: $message" }
