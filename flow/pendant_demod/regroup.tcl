# ============================================================================
# regroup.tcl : cells of the top logic back into their region
# ============================================================================
# Buffers that placement, the tree and repair add belong to no group, and
# the legalizer sets them wherever a site is free, often in the channels
# next to the top logic. Each one that serves only the top logic then costs
# channel tracks twice. This proc finds each connected set of such cells
# whose every other connection lies in the region, and adds it to the
# region's group, so that the next legalization moves it inside.

proc gather_region_cells {} {
    set block [ord::get_db_block]
    set group [$block findGroup top_logic]
    set box   [lindex [[$group getRegion] getBoundaries] 0]

    set member [dict create]
    foreach inst [$group getInsts] { dict set member [$inst getName] 1 }

    set seen [dict create]
    set added 0
    foreach start [$block getInsts] {
        set name [$start getName]
        if {[dict exists $member $name] || [dict exists $seen $name]} continue
        if {[[$start getMaster] isBlock] || [$start isFixed]} continue

        # Connected set of free cells and whether all it touches is inside
        set cells [list $start]
        set queue [list $start]
        dict set seen $name 1
        set inside 1
        while {[llength $queue]} {
            set queue [lassign $queue inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach term [$net getBTerms] {
                    set pin [$term getBBox]
                    if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax] ||
                        [$pin yMin] < [$box yMin] || [$pin yMax] > [$box yMax]} { set inside 0 }
                }
                foreach other_term [$net getITerms] {
                    set other [$other_term getInst]
                    set other_name [$other getName]
                    if {[dict exists $member $other_name] || [dict exists $seen $other_name]} continue
                    if {[[$other getMaster] isBlock] || [$other isFixed]} { set inside 0; continue }
                    dict set seen $other_name 1
                    lappend cells $other
                    lappend queue $other
                }
            }
        }
        if {!$inside} continue
        foreach inst $cells {
            $group addInst $inst
            dict set member [$inst getName] 1
            incr added
        }
    }

    # Fan-out buffers whose loads all lie in the region join it too, though
    # their input comes from outside: a buffer that splits a net from a
    # partition's pin before the vertical channel makes each branch cross
    # the channel, where one crossing would do. Buffers that drive a single
    # load (repeaters along a long route) stay where repair put them.
    set joined 1
    while {$joined} {
        set joined 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $member $name]} continue
            if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
            set inputs {}
            set outputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
                if {[$iterm isOutputSignal]} { lappend outputs $net }
            }
            if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
            set net [lindex $outputs 0]
            if {[llength [$net getBTerms]] > 0} continue
            set loads 0
            set inside 1
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                # Antenna diodes stand where their gates are and carry no load
                if {[[[$term getInst] getMaster] getName] eq $::kit_diode_cell} continue
                incr loads
                if {![dict exists $member [[$term getInst] getName]]} { set inside 0 }
            }
            if {$loads < 2 || !$inside} continue
            $group addInst $inst
            dict set member $name 1
            incr added
            set joined 1
        }
    }
    puts "regroup: $added cells added to the top logic region"
}
