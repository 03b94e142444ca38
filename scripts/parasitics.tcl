# Parasitics of a slew check: a named SPEF, an estimate, or an extraction of the routed
# database (SPEF, ESTIMATE=placement|global, SPEF_OUT), for the corner in $corner

# A database without detailed routing has nothing to extract, and would read as if its
# clock wires were free, so it needs a named SPEF or an estimate.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set source "SPEF $::env(SPEF)"
} elseif {[info exists ::env(ESTIMATE)]} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    if {$::env(ESTIMATE) eq "global"} {
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        source flow/groute_common.tcl
        route_globally
        estimate_parasitics -global_routing
    } elseif {$::env(ESTIMATE) eq "placement"} {
        estimate_parasitics -placement
    } else {
        error "$check_name: unknown estimate $::env(ESTIMATE)"
    }
    set source "$::env(ESTIMATE) estimate"
} else {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} {
            error "$check_name: clock net [$net getName] has no wires in $odb; name a SPEF or an estimate"
        }
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extraction.calibre

    # The extraction stays in the database until it is read back as SPEF.
    if {[info exists ::env(SPEF_OUT)]} {
        write_spef $::env(SPEF_OUT)
        read_spef $::env(SPEF_OUT)
    } else {
        set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] parasitics_[pid].spef]
        write_spef $spef
        read_spef $spef
        file delete $spef
    }
    set source "extraction ($extraction)"
}

# every clock net carries wire capacitance
set bare_clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || [$sta_net wire_capacitance [sta::cmd_scene] max] <= 0} {
        lappend bare_clock_nets [$net getName]
    }
}
if {[llength $bare_clock_nets]} {
    error "$check_name: [llength $bare_clock_nets] clock nets have no wire capacitance from $source\
        ([lrange $bare_clock_nets 0 4])"
}

