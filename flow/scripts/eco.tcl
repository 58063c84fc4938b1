# ============================================================================
# eco.tcl : timing repair round on a routed database
# ============================================================================
# Repairs setup and hold on extracted wires, then routes again only what
# changed. The result takes the routed stage's place ahead of finish.

source $::env(SCRIPTS_DIR)/load.tcl
set clock_tree_built 1
load_stage route
load_extracted eco_in

set_routing_layers -signal $kit_signal_layers -clock $kit_clock_layers
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

repair_antennas $kit_diode_cell -ratio_margin $groute_antenna_margin
detailed_route -output_drc $reports/eco.drc.rpt \
    -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
check_antennas -report_file $reports/eco.antenna.rpt

save_stage eco
load_extracted eco
report_stage eco
