# ============================================================================
# cts.tcl : clock tree, port budgets after the tree, timing repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_stage place

set_routing_layers -signal $kit_signal_layers -clock $kit_clock_layers
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# Tree
# IHP's Liberty limits fanout to 8, clock nets too, so clusters stay at 8.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_tool_options
set_propagated_clock [all_clocks]

source $::env(SCRIPTS_DIR)/macro_clock.tcl
hoist_macro_clocks A_CLK
detailed_placement
pad_macro_clocks A_CLK $cts_macro_lead $cts_macro_lead_tolerance $cts_macro_pad_cells

# Port budgets now count from the built tree's mean arrival
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts.skew.rpt

# Repair
# Hold into IHP's SRAMs needs a margin of about 0.1 ns after routing, so
# every end is repaired to cts_hold_margin here.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
detailed_placement
check_placement -verbose

if {[check_macro_clocks] > 0} {
    error "cts: an SRAM is clocked after a register that takes its read data"
}

global_connect
report_stage cts
save_stage cts
