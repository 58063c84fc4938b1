# ============================================================================
# write_netlist.tcl : Verilog netlist of a stage's database
# ============================================================================
# Fill and decap cells are left out, as in the final netlist.

source $::env(SCRIPTS_DIR)/load.tcl

set stage   $::env(NETLIST_STAGE)
set netlist $::env(NETLIST_FILE)

read_db $build_dir/$stage.odb

# Physical-only masters
set skipped {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $finish_netlist_skip {
            if {[string match $pattern [$master getName]]} {
                lappend skipped [$master getName]
                break
            }
        }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $skipped $netlist.tmp
file rename -force $netlist.tmp $netlist
puts "write_netlist: $stage.odb to $netlist"
