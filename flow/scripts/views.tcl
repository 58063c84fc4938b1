# ============================================================================
# views.tcl : abstract LEF or one corner's timing view of a partition
# ============================================================================
# Each Liberty view is written in a session of its own with one corner
# loaded, and from the constraints without port drivers: with several
# corners the fast view takes the slow clock-to-output, and a driver would
# be counted into every arc.
#
# Two sets are written (the Makefile's note on views):
#   VIEW_SPEF set    the timing view, on that corner's sign-off parasitics
#   VIEW_SPEF unset  the layout view, on the flow's own extraction in this
#                    session, which the top's layout stages read
# VIEW_DIR is the output folder.

source $::env(SCRIPTS_DIR)/load.tcl
set view $::env(VIEW)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir

if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    exit
}

set corner $view
read_kit_libs [list $corner]
read_db $build_dir/final.odb
set clock_tree_built 1
set sdc_omit_drivers 1
read_constraints
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    # The sign-off extraction of this layout at the corner: the technology
    # LEF's cut resistance, maximum RC at slow and minimum at fast
    read_spef $::env(VIEW_SPEF)
} else {
    # The flow's extraction, with the platform's wire and cut values that
    # read_constraints brought: cuts far below the technology LEF's
    # resistance, and nominal capacitance at every corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $view_dir/${design}_$corner.spef
    read_spef $view_dir/${design}_$corner.spef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib.tmp
file rename -force $view_dir/${design}_$corner.lib.tmp $view_dir/${design}_$corner.lib
