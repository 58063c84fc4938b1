# ============================================================================
# handoff_views.tcl : hand-off LEF or one corner's Liberty of a level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set view $::env(VIEW)

# ============================================================================
# Liberty
# ============================================================================
# As views.tcl writes the partition's: one corner a session, without port
# drivers, on the hand-off parasitics of the corner, which are the sign-off's.
# The kit's extraction rules hold one nominal model, and a view written on it
# missed flat timing on the sign-off's maximum RC by 0.1 to 0.3 ns on the
# stream outputs.

if {$view ne "lef"} {
    set corner $view
    read_kit_libs [list $corner]
    read_db $build_dir/final.odb
    set clock_tree_built 1
    set sdc_omit_drivers 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)

    file mkdir [file dirname $::env(LIB_OUT)]
    write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LIB_OUT).tmp
    file rename -force $::env(LIB_OUT).tmp $::env(LIB_OUT)
    exit
}

# ============================================================================
# Abstract LEF
# ============================================================================
# write_abstract_lef gives the bounding box alone, obstructions on the metal
# layers only, and supply pins on every layer that the grid reaches at the
# edge. The hand-off abstract keeps the supply pins on the top layer, adds
# the notch on every layer the layout obstructs (cut layers included), and
# draws the outline on the OVERLAP layer.

set lef_out $::env(LEF_OUT)
set supply_layer TopMetal2

read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Supply pins on the top layer
# Each supply pin is rebuilt from its top-layer boxes in this session only;
# the database is not written back.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $supply_layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
        if {[llength $boxes] == 0} continue
        set kept [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $kept [$tech findLayer $supply_layer] {*}$box
        }
        $kept setPlacementStatus FIRM
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "handoff_views: [$bterm getName] has no pin on $supply_layer"
    }
}

file mkdir [file dirname $lef_out]
write_abstract_lef -bloat_occupied_layers $lef_out.tmp

# Notch and outline
proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

set notch {}
set blocked [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend blocked [[$box getTechLayer] getName] $rect
    if {$rect ni $notch} {
        lappend notch $rect
    }
}
if {[llength $notch] != 1} {
    error "handoff_views: expected one notch among the layer obstructions, found [llength $notch]"
}
lassign [lindex $notch 0] notch_x1 notch_y1 notch_x2 notch_y2
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2

# The outline is the die less the notch, as up to four rectangles
set outline {}
foreach rect [list \
        [list $die_x1 $die_y1 $die_x2 $notch_y1] \
        [list $die_x1 $notch_y2 $die_x2 $die_y2] \
        [list $die_x1 $notch_y1 $notch_x1 $notch_y2] \
        [list $notch_x2 $notch_y1 $die_x2 $notch_y2]] {
    lassign $rect x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
        lappend outline $rect
    }
}

set added {}
lappend added "    LAYER OVERLAP ;"
foreach rect $outline {
    lappend added "     RECT  [join [lmap value $rect {microns $value}]] ;"
}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![dict exists $blocked $name]} continue
    lappend added "    LAYER $name ;"
    foreach rect [dict get $blocked $name] {
        lappend added "     RECT  [join [lmap value $rect {microns $value}]] ;"
    }
}

# The added shapes go at the end of the abstract's OBS
set in [open $lef_out.tmp]
set lines [split [read $in] "\n"]
close $in
set macro_end [lsearch -exact $lines "END $design"]
if {$macro_end < 1 || [lindex $lines $macro_end-1] ne "  END"} {
    error "handoff_views: no OBS end before 'END $design' in the abstract"
}
set lines [linsert $lines $macro_end-1 {*}$added]
set out [open $lef_out.tmp w]
puts -nonewline $out [join $lines "\n"]
close $out
file rename -force $lef_out.tmp $lef_out
puts "handoff_views: notch [join [lmap value [lindex $notch 0] {microns $value}]] on [dict size $blocked] layers, outline of [llength $outline] rectangles"
