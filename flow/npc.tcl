# Abutting cells whose npc shapes break npc.2 (scripts/npc_pairs.py judges each kind of
# abutment from the kit's GDS). Some pairs of the library's cells, such as o21ai_0 with
# and2_0 on its right, leave a notch in the merged npc layer narrower than the rule
# where they abut.

# Pairs of cells in one row whose boxes touch, as {left right} instance pairs.
proc npc_abutting_pairs {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set pairs {}
    dict for {y cells} $rows {
        set previous {}
        foreach cell [lsort -integer -index 0 $cells] {
            if {[llength $previous] && [lindex $previous 1] == [lindex $cell 0]} {
                lappend pairs [list [lindex $previous 2] [lindex $cell 2]]
            }
            set previous $cell
        }
    }
    return $pairs
}

# Right-hand cells of the abutments that break npc.2. Fails if the judging script fails.
proc npc_breaking_cells {work} {
    set pairs [npc_abutting_pairs]
    set kinds [dict create]
    foreach pair $pairs {
        lassign $pair left right
        set kind [list [[$left getMaster] getName] [$left getOrient] \
            [[$right getMaster] getName] [$right getOrient]]
        dict lappend kinds $kind $right
    }
    set file [open $work/npc_abutments.txt w]
    foreach kind [dict keys $kinds] { puts $file [join $kind] }
    close $file
    exec $::env(PYTHON_EXE) scripts/npc_pairs.py $work/npc_abutments.txt $work/npc_breaking.txt >@ stdout
    set cells {}
    set file [open $work/npc_breaking.txt]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq ""} continue
        lappend cells {*}[dict get $kinds $line]
    }
    close $file
    puts "npc: [llength $pairs] abutments of [dict size $kinds] kinds, [llength $cells] break npc.2"
    return $cells
}
