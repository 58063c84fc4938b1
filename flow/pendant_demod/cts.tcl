# ============================================================================
# cts.tcl : top-level clock trees, one insertion target, repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/regroup.tcl
source $flow_dir/port_buffers.tcl
source $flow_dir/clock_balance.tcl
load_stage place

set_routing_layers -signal $kit_signal_layers -clock $kit_clock_layers
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# Buffers of the top logic that placement left in the channels
gather_region_cells
detailed_placement

# Trees
# scan_clk is taken out while the trees are built: the builder traces it
# through the five clock muxes, whatever the case analysis says, and would
# make one tree of the whole block. IHP's Liberty limits fanout to 8, clock
# nets too, so clusters stay at 8, and buffers stand up to
# cts_buffer_distance apart on the millimetres between the strip and the
# top logic. The partitions' clock pins stay off the trees and get branches
# of their own, so that no view decides where a tree's root stands.
delete_clock [get_clocks scan_clk]
repair_clock_inverters
detach_partition_clocks
drive_tree_roots
detailed_placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance {*}$cts_tool_options
hang_partition_clocks
set_propagated_clock [all_clocks]
gather_region_cells
detailed_placement

set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# One insertion target, partition pins and matched scan clock legs
# The second round evens out what legalization moved in the first.
build_scan_trunk
foreach round {1 2} {
    balance_trees
    balance_partitions
    balance_legs
    gather_region_cells
    detailed_placement
}
estimate_parasitics -placement
report_clock_balance $reports/cts.latency.rpt

# Port budgets now count from the balanced trees' mean arrival
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts.skew.rpt

# Antenna diodes at the partitions' pins
source $flow_dir/diodes.tcl

# Port buffers, kept through the repairs
keep_port_buffers $kit_port_buffer

# Repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
gather_region_cells
detailed_placement
report_stage cts

# Hold in scan shift
# In shift scan_clk runs through all five trees, so every crossing is a
# timed path whose launch and capture share only the pin, and the derates
# act on the trees' whole latency. The functional constraints time none of
# these, so the shift mode repairs them here; later stages read the
# functional mode again.
set_mode shift
read_sdc [file join [file dirname $::env(SDC_FILE)] ${design}_shift.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_shift_hold_margin -setup_margin $cts_setup_margin
gather_region_cells
detailed_placement
check_placement -verbose

global_connect
save_stage cts
