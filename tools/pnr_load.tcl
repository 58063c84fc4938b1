# ============================================================================
# pnr_load.tcl : laypnr session hook, sourced by load.tcl
# ============================================================================

# Extraction engine
# laypnr's current engine gave the routed partition 2.8% more capacitance
# than sign-off's extraction with the same rules (149.4 against 145.3 pF);
# the engine of commit e6c046fa gave 0.9% more (146.6 pF).
set_extraction_version e6c046fa

# Tree builder's skew bound
# laypnr's clock_tree_synthesis takes -max_skew, in ns here, as the skew that
# it may spend on purpose; the layout settings give it as cts_max_skew.
if {[info exists cts_max_skew]} {
    lappend cts_tool_options -max_skew $cts_max_skew
}
