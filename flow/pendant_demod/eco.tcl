# ============================================================================
# eco.tcl : scan clock trim and scan-shift hold repair on extracted wires
# ============================================================================
# In scan shift the five trees, balanced on estimated wires, end their
# windows up to 0.25 ns apart once extracted (run 027). The crossings
# between the trees are timed paths in shift alone, so the legs are trimmed
# and their hold is repaired here on the routed stage's extracted wires, as
# an ECO.

source $::env(SCRIPTS_DIR)/load.tcl
set clock_tree_built 1
load_stage route

set_routing_layers -signal $kit_signal_layers -clock $kit_clock_layers

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Clock multiplexer selects
# test_mode reaches the five clock multiplexers' selects over nets of up to
# 0.9 pF, which arrive with 1.1 ns of transition at the slow corner. The
# select is held in every mode, so it never moves the clock, yet the
# sign-off timer still takes the transition of the select's arcs into the
# multiplexer's output (0.067 ns on ch_clk3's, against 0.038 ns from the
# clock input), and the layout tool's timer, which writes the timing views,
# takes the clock input's alone. The top's Liberty then read the ADC
# inputs' hold up to 16 ps better than flat timing (run 029). A buffer beside
# each select gives it an edge under 0.1 ns, whose arcs stay below the clock
# input's, so both timers read the same clock.
set select_buffers 0
foreach mux [concat $floorplan_clock_muxes $floorplan_fab_mux] {
    set cell [$block findInst $mux.u_cell]
    if {$cell eq "NULL"} {
        error "eco: no clock multiplexer cell $mux.u_cell"
    }
    set select [$cell findITerm S]
    set net [$select getNet]
    if {$select eq "NULL" || $net eq "NULL"} {
        error "eco: $mux.u_cell has no select net"
    }
    lassign [$cell getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set new [insert_buffer -net [$net getName] -load_pins [list $mux.u_cell/S] \
                 -buffer_cell $eco_select_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                 -buffer_name select_buffer_$mux -net_name select_net_$mux]
    [$block findInst [get_full_name $new]] setDoNotTouch 1
    incr select_buffers
}
puts "eco: $select_buffers clock multiplexer selects buffered"

# Functional hold on the routed stage's parasitics
read_extracted route
report_worst_slack -min -digits 3 > $reports/eco.func_before.rpt
repair_timing -hold -hold_margin $eco_func_hold_margin -setup_margin $cts_setup_margin

# Members of each functional tree, for the scan clock trim below
source $flow_dir/clock_balance.tcl
collect_tree_members

# Shift mode on the same parasitics
set_mode shift
read_sdc [file join [file dirname $::env(SDC_FILE)] ${design}_shift.sdc]
set_propagated_clock [all_clocks]
read_extracted route
report_worst_slack -min -digits 3 > $reports/eco.shift_before.rpt

# Scan clock legs trimmed on the extracted trees (clock_balance.tcl), ahead
# of the shift hold repair, which then sees the trimmed trees
report_tree_windows $reports/eco.trees_before.rpt
trim_scan_legs $eco_trim_tolerance $eco_trim_overshoot
report_tree_windows $reports/eco.trees_after.rpt

# Data ports in shift
# A data input whose register misses hold in shift gets one short delay
# cell in front of that register, which its functional setup can afford;
# a repair would go on adding delay on nets that it has already changed,
# whose parasitics it no longer has.
set data_inputs  [lmap port [all_inputs]  { expr {[string match scan_in* [get_name $port]] ? [continue] : $port} }]
set padded 0
foreach path [find_timing_paths -from $data_inputs -path_delay min -slack_max $eco_shift_hold_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    insert_buffer -load_pins $end -buffer_cell $kit_short_delay_cell \
        -buffer_name shift_hold_pad -net_name shift_hold_pad
    incr padded
}
puts "eco: $padded data-input registers padded for shift hold"

# Hold repair
# The data ports keep the functional timing that the earlier stages
# repaired, so their paths are left out of the repair. The scan ports are
# repaired, as they time nothing in function.
set data_outputs [lmap port [all_outputs] { expr {[string match scan_out* [get_name $port]] ? [continue] : $port} }]
set_false_path -hold -from $data_inputs
set_false_path -hold -to $data_outputs
repair_timing -hold -hold_margin $eco_shift_hold_margin -setup_margin 0.0
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
detailed_placement

# Nets of new and moved cells lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: [llength $changed] new or moved cells, $rerouted nets routed again"
global_route -end_incremental
global_connect

detailed_route -output_drc $reports/eco.drc.rpt \
    -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
check_antennas -report_file $reports/eco.antenna.rpt

# Saved ahead of extraction, which drops the router's patches
save_stage eco

load_extracted eco
report_worst_slack -min -digits 3 > $reports/eco.shift_after.rpt
