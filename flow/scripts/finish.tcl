# ============================================================================
# finish.tcl : fill, final database, DEF and netlist
# ============================================================================
# Fill uses plain fill cells only: the kit's decap cells break rule M1.b.
# Parasitics are left to sign-off, which extracts them afresh.

source $::env(SCRIPTS_DIR)/load.tcl
set clock_tree_built 1
load_stage $::env(FINISH_FROM)

filler_placement $kit_fill_cells
global_connect
check_placement -verbose

set fill_masters {}
foreach pattern $finish_netlist_skip {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match $pattern [$master getName]]} { lappend fill_masters [$master getName] }
        }
    }
}
write_verilog -remove_cells $fill_masters $build_dir/final.v

save_stage final

load_extracted final
report_stage final
