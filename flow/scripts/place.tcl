# ============================================================================
# place.tcl : global and detailed placement with port buffers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_stage floorplan

set_routing_layers -signal $kit_signal_layers -clock $kit_clock_layers
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# First placement, for the scan stitch by location
global_placement -skip_io -density $place_density

if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) ne ""} {
    source $::env(SCAN_STITCH)
    global_connect
}

# Timing-driven placement from there
global_placement -incremental -timing_driven -density $place_density

# Port buffers and design rules
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 5 [join $kit_tie_low /]
repair_tie_fanout -separation 5 [join $kit_tie_high /]

# A level with a cell region (the top) takes the port buffers and repair
# buffers that serve only the region into it before they are legalized;
# left out, the legalizer sets them outside the region, often millimetres
# away, and the repair that follows strings routes to them.
if {[file exists $flow_dir/regroup.tcl]} {
    source $flow_dir/regroup.tcl
    gather_region_cells
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Setup ahead of the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
if {[llength [info commands gather_region_cells]]} {
    gather_region_cells
}
detailed_placement
check_placement -verbose

global_connect
report_stage place
save_stage place
