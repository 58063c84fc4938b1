# ============================================================================
# views.tcl : abstract LEF or one corner's timing view of a partition
# ============================================================================
# Each Liberty view is written in a session of its own with one corner
# loaded, and from the constraints without port drivers: with several
# corners the fast view takes the slow clock-to-output, and a driver would
# be counted into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
set view $::env(VIEW)
file mkdir $build_dir/views

if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
    exit
}

set corner $view
read_kit_libs [list $corner]
read_db $build_dir/final.odb
set clock_tree_built 1
set sdc_omit_drivers 1
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/views/${design}_$corner.spef
read_spef $build_dir/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $build_dir/views/${design}_$corner.lib
