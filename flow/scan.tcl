# Scan flops and chains

# Every flop becomes its scan twin in place, with the same name and connections. Until
# the chains are stitched, SCE takes scan_en and SCD takes the flop's own Q, so in shift
# each flop holds its value.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "no scan_en net" }
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} $name -> flop]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s$flop]
        if {$twin eq "NULL"} { error "$name has no scan twin" }

        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        set inst_name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SCE] connect $scan_enable
        set q [$scan_inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block ${inst_name}_q]
        }
        [$scan_inst findITerm SCD] connect [$q getNet]
        if {$status ne "NONE"} {
            $scan_inst setOrient $orient
            $scan_inst setLocation {*}$location
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops replaced by their scan twins"
}

proc scan_clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set hops 0} {$hops < 50} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set cell [[[$driver getInst] getMaster] getName]
        if {[regexp {__s?dlclkp_} $cell]} {
            set iterm [[$driver getInst] findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)_} $cell]} {
            set iterm [[$driver getInst] findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Chains by clock leaf and location: the cfg_clk flops form the last chain, and the
# core_clk flops are cut into the others in equal lengths. The flops behind each clock
# gate follow each other along a serpentine of rows, so that shift paths run between
# flops of one subtree. Stitched by location alone, a chain stepped between subtrees
# whose insertion delays differ by up to a nanosecond at ss, and hold repair added over
# 5,600 buffers on those paths (run r05). Synchroniser flops start their chain, so no
# chain ends on a synchroniser's first stage.
proc stitch_scan_chains {chains band} {
    global sync_names
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core {}
    set cfg {}
    foreach inst [$block getInsts] {
        if {![string match *__sdf* [[$inst getMaster] getName]]} continue
        switch [scan_clock_root $inst] {
            clk { lappend core $inst }
            cfg_clk { lappend cfg $inst }
            default { error "scan: [$inst getName] has no clock from clk or cfg_clk" }
        }
    }

    set ordered {}
    foreach group [list $core $cfg] {
        set keyed {}
        foreach inst $group {
            lassign [$inst getLocation] x y
            set row [expr {int($y / ($band * $dbu))}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along [[[$inst findITerm CLK] getNet] getName]]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -dictionary -index 3 $keyed]
        lappend ordered [lmap entry $keyed {lindex $entry 0}]
    }
    lassign $ordered core cfg

    set core_chains [expr {$chains - 1}]
    set count [llength $core]
    set chain_lists {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chain_lists [lrange $core $first $last]
    }
    lappend chain_lists $cfg

    set chain 0
    foreach flops $chain_lists {
        set synchronisers [lsearch -all -inline -glob [lmap inst $flops {$inst getName}] $sync_names]
        set others [lsearch -all -inline -not -glob [lmap inst $flops {$inst getName}] $sync_names]
        set flops [lmap name [concat $synchronisers $others] {$block findInst $name}]
        if {![llength $flops]} { error "scan: chain $chain is empty" }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $flops {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        [$block findBTerm "scan_out\[$chain\]"] connect $previous
        puts "scan: chain $chain, [llength $flops] flops, ends on [[lindex $flops end] getName]"
        incr chain
    }
    remove_unloaded_ties
}

# The RTL ties the scan outputs low until stitching. Once a chain drives its output, the
# tie cell and its buffer drive nothing, but a netlist written from the database would
# still drive the old net of the port's name from them, so they are removed.
proc remove_unloaded_ties {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {__(conb|buf)_} [[$inst getMaster] getName]]} continue
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set loaded 1 }
            }
            if {$loaded} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
    puts "scan: removed $removed tie cells and buffers that drove nothing"
}

# Stitching joins each scan input to its chain's first flop directly; a buffer at the
# port gives the port a standard load and the flop a standard slew.
proc buffer_scan_inputs {} {
    set block [ord::get_db_block]
    set buffered 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} continue
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match {sky130_fd_sc_hd__buf_*} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {[$box yMax] / 1000.0 + 10.0}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -location [list $x $y] \
            -buffer_name scan_in_buffer_$buffered -net_name scan_in_wire_$buffered
        incr buffered
    }
    puts "scan: $buffered scan inputs buffered"
}
