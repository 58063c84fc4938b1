# ============================================================================
# macros.tcl : SRAM rows of the channel partition
# ============================================================================
# North row, west to east: u_ref0, u_ref1, u_phase in R0, pins facing south.
# South row, from the west edge: u_ref2, u_ref3 in MX, pins facing north.
# Each macro is found by its master and by the wrapper instance above it.

proc find_macro {tag} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::kit_macro_master} continue
        if {[regexp "(^|/|\\.)${tag}(/|\\.)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] instances of $::kit_macro_master match $tag"
    }
    return [lindex $found 0]
}

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set step_x  [expr {$macro_w + $floorplan_macro_gap}]

set placed 0
set column 0
foreach tag $floorplan_north_row {
    set inst [find_macro $tag]
    place_macro -macro_name [$inst getName] -orientation R0 \
        -location [list [expr {$core_x0 + $column * $step_x}] [expr {$core_y1 - $macro_h}]]
    incr column
    incr placed
}

set column 0
foreach tag $floorplan_south_row {
    set inst [find_macro $tag]
    place_macro -macro_name [$inst getName] -orientation MX \
        -location [list [expr {$core_x0 + $column * $step_x}] $core_y0]
    incr column
    incr placed
}

set all_macros [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $kit_macro_master]]
if {$placed != $all_macros} {
    error "macros.tcl: placed $placed of $all_macros macros"
}

# Rows beside the macros
# Rows end 40 um short of each macro's pin edge, which leaves the pins room
# to escape; the other edges keep the gap between neighbouring macros.
cut_rows -halo_width_x $floorplan_side_halo -halo_width_y $floorplan_pin_halo

# Pocket and band edges
set band_y0 [expr {$core_y0 + $macro_h}]
set band_y1 [expr {$core_y1 - $macro_h}]
set south_x1 [expr {$core_x0 + [llength $floorplan_south_row] * $step_x - $floorplan_macro_gap}]
