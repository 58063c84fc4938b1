# ============================================================================
# groute.tcl : global route, repair on routed estimates, antennas
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set clock_tree_built 1
load_stage cts

set_routing_layers -signal $kit_signal_layers -clock $kit_clock_layers
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

# Layer adjustments
# Crowding Metal2 slows the detailed router most, so it keeps the largest
# share of its tracks free.
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports/groute.congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $groute_hold_margin -setup_margin $groute_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute.congestion_repair.rpt

# Antennas
repair_antennas $kit_diode_cell -iterations $groute_antenna_rounds -ratio_margin $groute_antenna_margin
check_antennas -report_file $reports/groute.antenna.rpt
check_placement -verbose

global_connect
estimate_parasitics -global_routing
report_stage groute
save_stage groute
