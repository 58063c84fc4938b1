# ============================================================================
# load.tcl : session set-up shared by the layout stages
# ============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir  $::env(FLOW_DIR)
set reports   $build_dir/reports

source $flow_dir/settings.tcl
set_thread_count $::env(NUM_THREADS)

# Layout-tool hooks
# A hook may add the layout tool's own options to the tree builder.
set cts_tool_options {}
foreach hook [expr {[info exists ::env(PNR_HOOK_LOAD)] ? $::env(PNR_HOOK_LOAD) : ""}] {
    source $hook
}

# Kit views
proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}

# Both corners in one session for repair; views read one corner alone
proc read_kit_libs {{corners {slow fast}}} {
    set ::flow_corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        set key [string toupper $corner]
        foreach lib [concat $::env(${key}_CELL_LIBS) $::env(${key}_MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints and wire values
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} { set sdc $::env(SDC_FILE) }
    set ::flow_scan_free $::kit_scan_free
    read_sdc $sdc
    set_wire_values
    set_dont_use $::kit_dont_use
}

# Wire values of each corner for placement, tree and global-route estimates
# Session units are kohm and pF; the settings hold ohm and fF.
proc set_wire_values {} {
    foreach corner $::flow_corners {
        set scale [dict get $::kit_cap_scale $corner]
        dict for {layer res} $::kit_layer_res {
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$res * 1e-3}] \
                -capacitance [expr {[dict get $::kit_layer_cap $layer] * $scale * 1e-3}]
        }
        dict for {cut res} $::kit_cut_res {
            set_layer_rc -corner $corner -via $cut -resistance [expr {$res * 1e-3}]
        }
        foreach kind {signal clock} {
            lassign [set ::kit_${kind}_wire_layers] horizontal vertical
            set_wire_rc -corner $corner -$kind \
                -h_resistance  [expr {[dict get $::kit_layer_res $horizontal] * 1e-3}] \
                -h_capacitance [expr {[dict get $::kit_layer_cap $horizontal] * $scale * 1e-3}] \
                -v_resistance  [expr {[dict get $::kit_layer_res $vertical] * 1e-3}] \
                -v_capacitance [expr {[dict get $::kit_layer_cap $vertical] * $scale * 1e-3}]
        }
    }
}

proc load_stage {stage} {
    read_kit_libs
    read_db $::build_dir/$stage.odb
    read_constraints
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc save_stage {stage {def 1}} {
    write_db $::build_dir/$stage.odb.tmp
    if {$def} { write_def $::build_dir/$stage.def }
    file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
}

# Extracted wires, brought to timing through a SPEF file for each corner
# The cuts take the technology LEF's resistance first, since the database
# may hold another. Each corner's file scales the capacitance unit as the
# sign-off extraction does, so setup repair sees the slow corner's maximum
# and hold repair the fast corner's minimum.
proc load_extracted {stage} {
    set tech [ord::get_db_tech]
    dict for {cut res} $::kit_cut_res { [$tech findLayer $cut] setResistance $res }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::build_dir/$stage.spef

    set in [open $::build_dir/$stage.spef]
    set text [read $in]
    close $in
    foreach corner $::flow_corners {
        set scale [dict get $::kit_cap_scale $corner]
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "load_extracted: no capacitance unit of 1 PF in $stage.spef"
        }
        set out [open $::build_dir/$stage.$corner.spef w]
        puts -nonewline $out $scaled
        close $out
    }
    read_extracted $stage
}

proc read_extracted {stage} {
    foreach corner $::flow_corners {
        read_spef -corner $corner $::build_dir/$stage.$corner.spef
    }
}

# Reports written at the end of a stage
proc report_stage {stage} {
    set out $::reports/$stage
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3                > $out.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 3                                          > $out.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.drv.rpt
    set wns [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set tns [sta::total_negative_slack_cmd max]
    set area [rsz::design_area]
    set out_file [open $out.summary w]
    puts $out_file [format "stage %s wns_ns %.3f tns_ns %.3f hold_ns %.3f area_um2 %.0f" \
        $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] \
        [expr {$area * 1e12}]]
    close $out_file
    puts "summary: [string trim [read [set in [open $out.summary]]]]"
    close $in
}

set clock_tree_built 0
