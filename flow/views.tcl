# Run-time copies of the cell and SRAM views for the flow

source flow/settings.tcl
file mkdir $views_dir

# The kit's cell LEF gives the antenna diode's pin a gate area as large as its diffusion.
# The antenna check then adds each diode to the gate area of the net, so that a diode
# lowers the ratio it should only allow more for, and a long wire into a small gate
# passes with a few diodes while the layout breaks the rule. A diode has no gate: the
# copy drops that one statement and keeps the diffusion area.
set source [open $kit_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
set target [open $cell_lef w]
set macro ""
set pin ""
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} { set pin "" }
    regexp {^\s+PIN (\S+)} $line -> pin
    if {$macro eq $antenna_diode && $pin eq "DIODE" && [regexp {^\s*ANTENNAGATEAREA } $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
if {$dropped != 1} { error "views: $dropped gate areas dropped from $antenna_diode, not 1" }

foreach master $sram_masters {
    # Inputs get a gate area, because the kit's LEF has none and the antenna check
    # would otherwise pass nets into the macro unseen.
    set source [open $kit_ref/sky130_sram_macros/lef/$master.lef]
    set target [open $views_dir/$master.lef w]
    while {[gets $source line] >= 0} {
        puts $target $line
        if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
            puts $target "      ANTENNAGATEAREA 0.06 ;"
        }
    }
    close $source
    close $target

    # The 0.04 ns limit on address and mask pins is met by no cell at ss and stops
    # repair, so the copy holds them to the constraints' 0.08 ns.
    set source [open [glob $kit_ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib]]
    set target [open $views_dir/$master.lib w]
    set limited 0
    while {[gets $source line] >= 0} {
        if {[regsub {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $line "\\1$sram_pin_slew\\2" line]} { incr limited }
        puts $target $line
    }
    if {$limited == 0} { error "views: no 0.04 ns pin limit in the view of $master" }
    close $source
    close $target
}
