# Drivers of the SRAM address and mask pins, sized to meet the views' pin limit at ss
#
# The long-wire repair leaves a clkbuf_1 at the end of each address and mask net, beside
# the bank, and the tie cells of the unused pins drive them straight. Either gives 0.2 to
# 0.28 ns into a pin of 6.9 fF at ss, against the 0.08 ns that flow/views.tcl gives these
# pins. A buffer driver of such a pin becomes a buf_8 (53 ps into 10.8 fF at ss in the
# kit's Liberty); a pin with any other driver gets a buf_8 of its own beside it.

proc sram_drive_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} { lappend pins $iterm }
        }
    }
    if {![llength $pins]} { error "sram drive: no SRAM address or mask pin" }
    return $pins
}

# Slew of one macro pin, the worse of rise and fall, in seconds
proc sram_drive_slew {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} { error "sram drive: no timing pin for [[$iterm getInst] getName]" }
    set vertex [lindex [$pin vertices] end]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

proc sram_drive {limit buffer_cell} {
    set block [ord::get_db_block]
    sta::worst_slack -max
    set sized 0
    set buffered 0
    set done [dict create]
    foreach iterm [sram_drive_pins] {
        set slew [sram_drive_slew $iterm]
        if {$slew <= $limit} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "sram drive: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net" }
        if {[dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] } elseif {[$other isInputSignal]} { incr loads }
        }
        if {$driver eq ""} { error "sram drive: net [$net getName] has no driver" }
        set driver_master [[$driver getMaster] getName]

        # A driver that is already the buffer cell gets a buffer of its own only for a pin
        # over the views' limit. The margin is for sizing: in the revision's last round it
        # put a buffer beside each of the 92 pins, all of them driven by a buf_8 (runs/r29).
        if {$driver_master eq $buffer_cell && $slew <= $::sram_pin_slew * 1e-9} continue
        if {[regexp {__(buf|clkbuf)_[0-9]+$} $driver_master] && $driver_master ne $buffer_cell} {
            replace_cell [$driver getName] $buffer_cell
            incr sized
        } else {
            set dbu [$block getDbUnitsPerMicron]
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { error "sram drive: no pin shape on [$net getName]" }
            set sta_net [sta::find_net [$net getName]]
            if {$sta_net eq "NULL"} { error "sram drive: no net [$net getName] in the timing graph" }
            incr buffered
            insert_buffer -net $sta_net -buffer_cell $buffer_cell \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name sram_drive_$buffered -net_name sram_drive_net_$buffered
        }
    }
    return [list $sized $buffered]
}

proc sram_drive_report {label limit} {
    sta::worst_slack -max
    set worst 0.0
    set over 0
    set count 0
    foreach iterm [sram_drive_pins] {
        set slew [sram_drive_slew $iterm]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} { incr over }
        incr count
    }
    return [format "%s: %d pins, worst %.1f ps, %d over %.0f ps" $label $count [expr {1e12 * $worst}] $over [expr {1e12 * $limit}]]
}
