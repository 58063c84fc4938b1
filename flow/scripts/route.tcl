# ============================================================================
# route.tcl : detailed route
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set clock_tree_built 1
load_stage groute

set_routing_layers -signal $kit_signal_layers -clock $kit_clock_layers

detailed_route -output_drc $reports/route.drc.rpt \
    -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1

check_antennas -report_file $reports/route.antenna.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage route

load_extracted route
report_stage route
