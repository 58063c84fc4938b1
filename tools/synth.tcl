# ============================================================================
# synth.tcl : gatesyn synthesis of a hardened partition
# ============================================================================
# Run as 'gatesyn tools/synth.tcl'; the Makefile exports the settings below.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top       [setting DESIGN]
set out_dir   [setting SYNTH_DIR]
set netlist   [setting SYNTH_NETLIST]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS]

# Libraries
# Cells come first since the first library sets the units; macros last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SLOW_CELL_LIBS]
read_liberty {*}[setting SLOW_MACRO_LIBS]
read_lef [setting TECH_LEF] [setting CELL_LEF] {*}[setting MACRO_LEFS]
flow_source [setting RC_FILE]

# Registers
# Keep every register under its RTL name and polarity, so that sign-off's
# comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Ties and port buffers
# Each tied output port gets a tie cell of its own, which the scan stitch
# replaces by the chain's last flop.
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_layout_estimate -port_buffer sg13g2_buf_2

# Design
read_rtl -top $top -ignore_assertions {*}[setting RTL_FILES]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT]

# Results
report_results                          > $out_dir/synth_results.txt
report_cell_usage                       > $out_dir/synth_stat.txt
report_estimate                         > $out_dir/synth_estimate.txt
report_checks -path_count 10            > $out_dir/synth_paths.txt
report_memories                         > $out_dir/synth_memories.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $netlist
