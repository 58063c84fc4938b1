# ============================================================================
# views.tcl : abstract LEF or one corner's timing view of a partition
# ============================================================================
# Each Liberty view is written in a session of its own with one corner
# loaded, on that corner's sign-off parasitics, and from the constraints
# without port drivers: with several corners the fast view takes the slow
# clock-to-output, and a driver would be counted into every arc.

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

# The corner's parasitics from the sign-off extraction of this layout
# (VIEW_SPEF, made by the Makefile), not from the flow's own extraction:
# read_constraints brings the platform's wire and cut values, whose cuts
# are far below the technology LEF's resistance.
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $build_dir/views/${design}_$corner.lib.tmp
file rename -force $build_dir/views/${design}_$corner.lib.tmp $build_dir/views/${design}_$corner.lib
