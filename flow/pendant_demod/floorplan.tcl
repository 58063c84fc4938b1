# ============================================================================
# floorplan.tcl : top-level outline, partitions, pins and grid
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

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc snap_up   {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap      {value step} { expr {round($value / $step) * $step} }
proc um        {value}      { expr {$value / double($::dbu)} }
proc dbu       {value}      { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is the bounding box of an L. Its west arm holds the partitions of
# floorplan_arm from north to south, with a channel between each pair and one
# more along the south edge for the scan clock's east trunk. The south-east
# quarter holds floorplan_corner over the top logic, and the north-east quarter
# (the notch) is closed to cells and wires on every layer.
#
#   x: strip + partition + channel + partition + 2 channels
#   y: channel + 3 partitions + 2 channels + north edge
#
# The partition size comes from its LEF. Partition corners snap to the site
# width in x and to the row height in y, so that their pins meet the top's
# tracks; every channel between partitions stays at or under its width.

set partition_master [[ord::get_db] findMaster $kit_macro_master]
set part_w [um [$partition_master getWidth]]
set part_h [um [$partition_master getHeight]]

set arm_x      [snap_down $floorplan_strip $kit_site_width]
set south_y    [snap_down $floorplan_channel $kit_row_height]
set corner_x   [snap_down [expr {$arm_x + $part_w + $floorplan_channel}] $kit_site_width]
set corner_y   [snap $floorplan_logic_h $kit_row_height]

set arm_y(2)   $south_y
set arm_y(1)   [snap_down [expr {$arm_y(2) + $part_h + $floorplan_channel}] $kit_row_height]
set arm_y(0)   [snap_down [expr {$arm_y(1) + $part_h + $floorplan_channel}] $kit_row_height]

set die_w      [snap_up [expr {$corner_x + $part_w + 2 * $floorplan_channel}] $kit_site_width]
set die_h      [snap_up [expr {$arm_y(0) + $part_h + $floorplan_north_edge}] $kit_row_height]

set notch_x0   $corner_x
set notch_y0   [expr {$corner_y + $part_h}]

puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um, notch from (%.2f, %.2f)" \
    $part_w $part_h $die_w $die_h $notch_x0 $notch_y0]

# The core stops one row short of the south and north edges, so that the
# outer rails stay inside the die.
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 $kit_row_height $die_w [expr {$die_h - $kit_row_height}]]

# Tracks
# The cells' pins lie on a 0.48 x 0.42 grid on every routing layer below
# TopMetal1; the LEF's own pitches alternate and miss half of them.
foreach layer $kit_track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $kit_track_x_pitch -y_offset 0 -y_pitch $kit_track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partition_at([lindex $floorplan_arm 0]) [list $arm_x $arm_y(0)]
set partition_at([lindex $floorplan_arm 1]) [list $arm_x $arm_y(1)]
set partition_at([lindex $floorplan_arm 2]) [list $arm_x $arm_y(2)]
set partition_at($floorplan_corner)         [list $corner_x $corner_y]

foreach name [array names partition_at] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no partition $name" }
    place_macro -macro_name $name -location $partition_at($name) -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The optical front-end controller owns the north-east quarter, so it is a
# hard placement blockage and a routing blockage on every metal and cut layer.
set notch [list $notch_x0 $notch_y0 $die_w $die_h]
create_blockage -region $notch
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer {*}[lmap v $notch { dbu $v }]
}

# The top row of the gap east of the corner partition has its supply rail on the
# notch's edge, where the blockage cuts its vias, so it takes no cells.
create_blockage -region [list [expr {$corner_x + $part_w}] [expr {$notch_y0 - $kit_row_height}] $die_w $notch_y0]

# Channel beside the top logic
# Every net between the arm and the top logic passes the vertical channel
# between the arm's southern partition and the corner one, or its foot. That stretch takes no
# cells, so it has no rails and no supply vias in its way, and the cells
# that would stand there are legalized in the region or further up.
set foot_top [expr {min($arm_y(2) + $part_h, $notch_y0)}]
create_blockage -region [list [expr {$arm_x + $part_w}] 0 $corner_x $foot_top]

# Rows stop at the partitions and the notch
cut_rows

# ----------------------------------------------------------------------------
# Pins and clock muxes
# ----------------------------------------------------------------------------
source $flow_dir/pins.tcl

# Scan flop swap, before the grid
if {[info exists ::env(SCAN_SWAP)] && $::env(SCAN_SWAP) ne ""} {
    source $::env(SCAN_SWAP)
}

# ----------------------------------------------------------------------------
# Top logic region
# ----------------------------------------------------------------------------
# The synthesized cells stay in the south-east quarter under the corner partition.
# The strip and the channels keep room for port buffers, clock muxes and the
# repeaters that repair adds, which belong to no group. The group is made
# after the scan swap, which replaces every flip-flop by a new instance.
set region [odb::dbRegion_create $block top_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $corner_x] 0 [dbu $die_w] [dbu $corner_y]
set group [odb::dbGroup_create $region top_logic]
set mux_cells {}
foreach mux [concat $floorplan_clock_muxes $floorplan_fab_mux] {
    set cells [get_cells -quiet $mux*]
    if {[llength $cells] != 1} { error "floorplan: clock mux $mux is [llength $cells] cells" }
    lappend mux_cells [get_full_name $cells]
}
set in_region 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getName] in $mux_cells} continue
    $group addInst $inst
    incr in_region
}
puts "floorplan: $in_region cells in the top logic region"


source $flow_dir/pdn.tcl

report_stage floorplan
save_stage floorplan
