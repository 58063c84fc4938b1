# ============================================================================
# floorplan.tcl : channel partition floorplan, macros, pins and grid
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

read_kit_lefs
read_kit_libs
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# Synthesis buffers
# Placement and repair buffer the nets anew from their placed loads.
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Three macros side by side set the width: 3 x 784.48 + 2 gaps of 15.36
# gives a core of 2384.16 um. The height is both macro rows (2 x 336.46)
# plus the band between them. The band is sized so that the standard cells
# fill floorplan_utilization of the core less macros and their halos; the
# pocket east of the south row holds logic too. The band never drops below
# floorplan_min_band, which the facing pin rows need for their wiring.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set macro_master [[ord::get_db] findMaster $kit_macro_master]
set macro_w [expr {[$macro_master getWidth] / double($dbu)}]
set macro_h [expr {[$macro_master getHeight] / double($dbu)}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set core_w [snap_up [expr {3 * $macro_w + 2 * $floorplan_macro_gap}] $kit_site_width]

# Free area of a band of height b:
#   core_w * b                                 band, less two pin halos
#   - core_w * 2 * pin_halo
#   + pocket_w * macro_h                       pocket east of the south row
set pocket_w [expr {$core_w - 2 * $macro_w - $floorplan_macro_gap - $floorplan_side_halo}]
set pocket   [expr {$pocket_w * $macro_h}]
set needed   [expr {$cell_area * $floorplan_growth / $floorplan_utilization}]
set band     [expr {($needed - $pocket) / $core_w + 2 * $floorplan_pin_halo}]
set band     [expr {max($band, $floorplan_min_band)}]
set core_h   [snap_up [expr {2 * $macro_h + $band}] $kit_row_height]
set band     [expr {$core_h - 2 * $macro_h}]

set die_w [expr {$core_w + 2 * $floorplan_margin_x}]
set die_h [expr {$core_h + 2 * $floorplan_margin_y}]
puts [format "floorplan: cell area %.0f um2, band %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $band $core_w $core_h $die_w $die_h]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $floorplan_margin_x $floorplan_margin_y \
                     [expr {$floorplan_margin_x + $core_w}] [expr {$floorplan_margin_y + $core_h}]]

# Tracks
# The cells' pins lie on a 0.48 x 0.42 grid on every routing layer below
# TopMetal1; the LEF's own pitches alternate and miss half of them.
foreach layer $kit_track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $kit_track_x_pitch -y_offset 0 -y_pitch $kit_track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Scan flop swap, before the grid
if {[info exists ::env(SCAN_SWAP)] && $::env(SCAN_SWAP) ne ""} {
    source $::env(SCAN_SWAP)
}

source $flow_dir/pdn.tcl

report_stage floorplan
save_stage floorplan
