# ============================================================================
# write_mode_sdc.tcl : one mode and corner as plain hand-off SDC
# ============================================================================
# The port budgets count from the mean clock arrival at each corner, so each
# corner gets its own file, written with that corner's views and hand-off
# parasitics loaded alone: at_mean_arrival then picks the reference pin that
# sign-off picks at that corner. One file for both corners was seen 3.5 ps
# off sign-off's setup slack at the top.

source $::env(SCRIPTS_DIR)/load.tcl
set mode    $::env(MODE)
set corner  $::env(CORNER)
set sdc_out $::env(SDC_OUT)

# Views and parasitics
read_kit_libs [list $corner]
read_db $build_dir/final.odb
read_spef $::env(SPEF)

# Constraints as sign-off reads them
# read_constraints is left out on purpose: it frees scan_en and test_mode
# for repair, which no hand-off mode may do.
set clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

# An ECO's own constraint files (ECO_SDC_FUNC, ECO_SDC_SHIFT) follow
set extra_key ECO_SDC_[string toupper $mode]
if {[info exists ::env($extra_key)]} {
    foreach extra $::env($extra_key) { read_sdc $extra }
}
set_propagated_clock [all_clocks]

# Plain SDC
file mkdir [file dirname $sdc_out]
write_sdc -digits 6 -map_hpins $sdc_out.tmp
file rename -force $sdc_out.tmp $sdc_out
