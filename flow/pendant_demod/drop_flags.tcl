# ============================================================================
# drop_flags.tcl : functional ECO of the dropped-word flags on the routed top
# ============================================================================
# Starts from the frozen top's final database and adds the logic of the
# DROP register (design specification, section 4.5) as gates and plain
# flops, found and joined by query. Start cells keep their places: the new
# cells go into the rows' free sites, where the fillers are taken out, and
# the start fillers that they do not cover come back under their names.
# Each step (DROP_FLAGS_STEP) is a session that saves its database:
#   start         timing of the start near its margins, and its cells
#   edit          new logic, placed and routed
#   repair_func   hold repair of the endpoints that moved, in func
#   repair_shift  the same in shift
#   fill          fillers, records, final database, DEF and netlist
#   check         timing of the final layout against the start

source $::env(SCRIPTS_DIR)/load.tcl
set clock_tree_built 1
set step    $::env(DROP_FLAGS_STEP)
set records $reports

# Margins of the repair
# The start meets hold by 0.098 ns in both modes on the flow's extraction,
# so the frozen top's functional hold margin serves both: only endpoints
# that the ECO moves fall under it.
set drop_flags_hold_margin  $eco_func_hold_margin
set drop_flags_setup_margin 0.0
set drop_flags_window       0.5
set drop_flags_max_fanout   8

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# The session starts in func; shift replaces it. The ECO's own constraint
# files follow the mode's, once its cells exist.
proc read_mode {mode {eco 1}} {
    if {$mode eq "shift"} {
        set_mode shift
        read_sdc [file join [file dirname $::env(SDC_FILE)] ${::design}_shift.sdc]
    }
    if {$eco} {
        foreach sdc $::env(ECO_SDC_[string toupper $mode]) { read_sdc $sdc }
    }
    set_propagated_clock [all_clocks]
}

proc load_db {db {mode func} {eco 1}} {
    read_kit_libs
    read_db $db
    read_constraints
    set ::block [ord::get_db_block]
    if {$mode ne "func" || $eco} { read_mode $mode $eco }
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::kit_signal_layers -clock $::kit_clock_layers
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "drop_flags: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "drop_flags: [$inst getName]/$pin is not connected" }
    return $net
}

# Names as the database holds them: brackets of the RTL names escaped
proc db_name {rtl_name} { string map {[ \\[ ] \\]} $rtl_name }
proc glob_literal {text} { string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $text }

proc register_names {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[string match {*$_*} [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}

# Register of the frozen top by its RTL name, as synthesis names it
proc register {rtl_name} {
    set matches [lsearch -all -inline -glob $::register_names "[glob_literal [db_name $rtl_name]]\$_*"]
    if {[llength $matches] != 1} { error "drop_flags: [llength $matches] registers named $rtl_name" }
    return [find_inst [lindex $matches 0]]
}

proc register_q {name} { pin_net [register $name] Q }

# Net of an input port after its port buffer
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "drop_flags: no port $port" }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { error "drop_flags: port $port has [llength $loads] loads, not one port buffer" }
    return [pin_net [[lindex $loads 0] getInst] X]
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Of the nets on the given pin of the registers whose RTL names start with
# one of the prefixes, the one with a sink to spare under the fanout limit
# whose driver lies nearest the anchor
proc spare_net {prefixes pin anchor} {
    lassign [$anchor getLocation] x y
    set best ""
    set best_distance 0
    foreach prefix $prefixes {
        foreach name [lsearch -all -inline -glob $::register_names "[glob_literal [db_name $prefix]]*"] {
            set net [pin_net [find_inst $name] $pin]
            if {[sinks $net] >= $::drop_flags_max_fanout} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [[$driver getInst] getLocation] dx dy
            set d [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    if {$best eq ""} { error "drop_flags: no $pin net of $prefixes with a sink to spare" }
    puts [format "drop_flags: %s of a cell beside %s on %s, driver %.1f um away" $pin [$anchor getName] [$best getName] \
        [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
    return $best
}

# ----------------------------------------------------------------------------
# Start cells, kept in a file for the later steps
# ----------------------------------------------------------------------------
proc write_start_cells {file} {
    set out [open $file w]
    foreach inst [$::block getInsts] {
        puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                       [$inst getPlacementStatus]]
    }
    close $out
}

proc read_start_cells {file} {
    set ::start_places  [dict create]
    set ::start_masters [dict create]
    set ::start_fillers {}
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {$line eq ""} continue
        lassign $line name master x y orient status
        if {[string match sg13g2_fill_* $master]} {
            lappend ::start_fillers [list $name $master $x $y $orient]
        } else {
            dict set ::start_places  $name [list $x $y]
            dict set ::start_masters $name $master
        }
    }
    close $in
}

proc new_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_places [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# No start cell may move or go; resized ones are listed
proc start_changes {} {
    set moved {}
    set resized {}
    dict for {name place} $::start_places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { lappend moved "$name removed"; continue }
        if {[$inst getLocation] ne $place} { lappend moved "$name moved" }
        if {[[$inst getMaster] getName] ne [dict get $::start_masters $name]} { lappend resized $name }
    }
    if {[llength $moved] > 0} { error "drop_flags: start cells moved: [lrange $moved 0 9]" }
    return $resized
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------
# Endpoints of one mode whose worst slack over both corners lies under the
# window, as "check endpoint slack" lines
proc endpoint_slacks {file window} {
    set out [open $file w]
    foreach check {max min} {
        foreach path [find_timing_paths -path_delay $check -slack_max $window -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            puts $out [format "%s %s %.4f" [expr {$check eq "max" ? "setup" : "hold"}] \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
    close $out
}

proc read_slacks {file} {
    set slacks [dict create]
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {$line eq ""} continue
        lassign $line check endpoint slack
        dict set slacks "$check $endpoint" $slack
    }
    close $in
    return $slacks
}

# Endpoints that the ECO moved under their margin: slack now under the
# margin and at least a picosecond below the start's, or new
proc moved_endpoints {start_file now_file setup_margin hold_margin} {
    set start [read_slacks $start_file]
    set moved {}
    dict for {key slack} [read_slacks $now_file] {
        lassign $key check endpoint
        set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
        if {$slack >= $margin} continue
        if {[dict exists $start $key] && $slack > [dict get $start $key] - 0.001} continue
        lappend moved [list $check $endpoint $slack]
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Placement and routing of new cells
# ----------------------------------------------------------------------------
# Start cells, and new cells already in place, are locked around the
# legalizer, so that it moves only the cells given.
proc legalize {cells} {
    set moving [dict create]
    foreach inst $cells { dict set moving [$inst getName] 1 }
    set status [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name value} $status { [$::block findInst $name] setPlacementStatus $value }
}

# Wires of the given nets are taken out, and the router wires them again
proc route_nets {nets report} {
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::records/drop_flags.$report.drc.rpt \
        -droute_end_iter $::route_end_iteration -or_seed $::route_seed -verbose 1
    check_antennas -report_file $::records/drop_flags.$report.antenna.rpt
}

proc signal_nets {cells} {
    set nets [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
        }
    }
    return [dict keys $nets]
}

proc append_lines {file lines} {
    set out [open $file a]
    foreach line $lines { puts $out $line }
    close $out
}

# ============================================================================
# start: the start's cells and its endpoints near their margins
# ============================================================================
if {$step eq "start"} {
    set modes {func shift}
    load_db $::env(START_DB) func 0
    write_start_cells $records/drop_flags.start_cells.txt
    set out [open $records/drop_flags.start_nets.txt w]
    foreach net [$block getNets] { puts $out [$net getName] }
    close $out
    foreach mode $modes {
        if {$mode eq "shift"} { read_mode shift 0 }
        foreach corner $flow_corners {
            read_spef -corner $corner [file rootname $::env(START_DB)].$corner.spef
        }
        endpoint_slacks $records/drop_flags.start_$mode.txt $drop_flags_window
        puts [format "drop_flags: start %s, worst setup %.4f ns, hold %.4f ns" $mode \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    exit
}
read_start_cells $records/drop_flags.start_cells.txt

# ============================================================================
# edit: the new logic, placed beside its loads and routed
# ============================================================================
if {$step eq "edit"} {
    load_db $::env(START_DB) func 0
    set register_names [register_names]
    set region_group [$block findGroup top_logic]
    if {$region_group eq "NULL"} { error "drop_flags: no group top_logic" }
    global_route -start_incremental
    remove_fillers

    # Gates take the prefix drop_flags_ and registers their RTL names, as
    # synthesis of the patched RTL names them. Every new cell joins the top
    # logic's region, as the cells around it.
    set added {}

    proc cell {name master args} {
        set lib_master [[ord::get_db] findMaster $master]
        if {$lib_master eq "NULL"} { error "drop_flags: no master $master" }
        set inst [odb::dbInst_create $::block $lib_master $name]
        if {$inst eq "NULL"} { error "drop_flags: $name could not be made" }
        foreach {pin net} $args {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "drop_flags: $master has no pin $pin" }
            $iterm connect $net
        }
        foreach pin {VDD VSS} { [$inst findITerm $pin] connect [$::block findNet $pin] }
        $::region_group addInst $inst
        lappend ::added $inst
        return $inst
    }

    proc net {name} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} { error "drop_flags: net $name exists" }
        return $net
    }

    proc output {inst pin name} {
        set n [net $name]
        [$inst findITerm $pin] connect $n
        return $n
    }

    # Plain flop with a clear, on a leaf of its domain's tree with a sink to
    # spare, named as synthesis names the RTL register; returns its output
    proc flop {rtl_name d leaves clear anchor {q ""}} {
        set clock [spare_net $leaves CLK $anchor]
        set name [db_name $rtl_name]
        set inst [cell "$name\$_DFF_PP0_" sg13g2_dfrbpq_1 D $d CLK $clock RESET_B $clear]
        if {$q eq ""} { set q [net $name] }
        [$inst findITerm Q] connect $q
        return $q
    }

    proc gate {name master output args} {
        set inst [cell drop_flags_$name $master {*}$args]
        return [output $inst $output drop_flags_${name}_out]
    }

    # Nets whose pins change before any new cell joins them
    set frozen_data {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend frozen_data [[[register "u_registers.ahb_hrdata\[$bit\]"] findITerm D] getNet]
    }
    set start_net_pins [dict create]
    foreach net [$block getNets] { dict set start_net_pins [$net getName] [llength [$net getITerms]] }

    # Channel side, in each FIFO's write domain
    set toggles {}
    for {set k 0} {$k < 4} {incr k} {
        set fifo u_fifo$k
        set anchor [register "$fifo.wr_gray\[3\]"]
        set leaves [list $fifo.wr_gray $fifo.wr_binary $fifo.u_rd_gray_sync.stage $fifo.u_wr_gray_sync.stage \
                        u_gather$k.slot u_gather$k.word_valid "u_clock_reset.g_channel_reset\[$k\]." \
                        "u_clock_reset.g_detector\[$k\].u_detector.divider\[" "u_clock_reset.g_detector\[$k\].u_detector.u_divider_reset."]

        # full: the write pointer equals the synchronized read pointer with its
        # two upper bits inverted
        set equal3  [gate ${fifo}_equal3  sg13g2_xnor2_1 Y A [register_q "$fifo.wr_gray\[3\]"] B [register_q "$fifo.u_rd_gray_sync.stage\[1\]\[3\]"]]
        set equal2  [gate ${fifo}_equal2  sg13g2_xnor2_1 Y A [register_q "$fifo.wr_gray\[2\]"] B [register_q "$fifo.u_rd_gray_sync.stage\[1\]\[2\]"]]
        set differ1 [gate ${fifo}_differ1 sg13g2_xor2_1  X A [register_q "$fifo.wr_gray\[1\]"] B [register_q "$fifo.u_rd_gray_sync.stage\[1\]\[1\]"]]
        set differ0 [gate ${fifo}_differ0 sg13g2_xor2_1  X A [register_q "$fifo.wr_gray\[0\]"] B [register_q "$fifo.u_rd_gray_sync.stage\[1\]\[0\]"]]
        set full    [gate ${fifo}_full    sg13g2_nor4_1  Y A $equal3 B $equal2 C $differ1 D $differ0]
        set offered [gate ${fifo}_drop    sg13g2_and2_1  X A $full B [register_q "u_gather$k.word_valid"]]

        # The drop under the channel reset, the toggle under the divider's
        set channel_clear [spare_net [list $fifo.wr_gray $fifo.wr_binary $fifo.u_rd_gray_sync.stage u_gather$k.slot u_gather$k.word_valid] \
                               RESET_B $anchor]
        set drop [flop $fifo.drop $offered $leaves $channel_clear $anchor]
        set chip_clear [spare_net [list "u_clock_reset.g_detector\[$k\].u_detector.divider\["] RESET_B $anchor]
        set toggle [net [db_name $fifo.wr_drop_toggle]]
        set toggle_next [gate ${fifo}_toggle sg13g2_xor2_1 X A $toggle B $drop]
        flop $fifo.wr_drop_toggle $toggle_next $leaves $chip_clear $anchor $toggle
        lappend toggles $toggle
    }

    # fab_clk side, in the register block
    set anchor [register u_registers.write_ctrl]
    set fab_registers [list u_registers.ahb_hrdata u_registers.write_ u_registers.cfg u_registers.channel_enable]
    set fab_leaves    [list u_registers. u_clock_reset.channel_held]
    proc fab_clear {} { spare_net $::fab_registers RESET_B $::anchor }

    # DROP write decode, as the other write strobes: a word-sized, aligned,
    # active write to word address 3
    foreach port {ahb_hsel ahb_hready ahb_htrans[1] ahb_hwrite ahb_hsize[0] ahb_hsize[1] ahb_hsize[2]
                  ahb_haddr[0] ahb_haddr[1] ahb_haddr[2] ahb_haddr[3] ahb_haddr[4] ahb_haddr[5] ahb_haddr[6] ahb_haddr[7]} {
        set in($port) [port_net $port]
    }
    set upper_zero [gate upper_zero  sg13g2_nor4_1 Y A $in(ahb_haddr[7]) B $in(ahb_haddr[6]) C $in(ahb_haddr[5]) D $in(ahb_haddr[4])]
    set transfer   [gate transfer    sg13g2_and3_1 X A $in(ahb_hsel) B $in(ahb_hready) C $in(ahb_htrans[1])]
    set word_size  [gate word_size   sg13g2_nor4_1 Y A $in(ahb_haddr[1]) B $in(ahb_haddr[0]) C $in(ahb_hsize[2]) D $in(ahb_hsize[0])]
    set write_word [gate write_word  sg13g2_and4_1 X A $in(ahb_haddr[3]) B $in(ahb_haddr[2]) C $in(ahb_hsize[1]) D $in(ahb_hwrite)]
    set drop_write [gate drop_write  sg13g2_and4_1 X A $upper_zero B $transfer C $word_size D $write_word]
    set write_drop [flop u_registers.write_drop $drop_write $fab_leaves [fab_clear] $anchor]

    # Toggles into fab_clk, change detection and the write-1-to-clear flags
    set flags {}
    for {set k 0} {$k < 4} {incr k} {
        set stage0 [flop "u_registers.u_drop_sync.stage\[0\]\[$k\]" [lindex $toggles $k] $fab_leaves [fab_clear] $anchor]
        set stage1 [flop "u_registers.u_drop_sync.stage\[1\]\[$k\]" $stage0 $fab_leaves [fab_clear] $anchor]
        set seen   [flop "u_registers.drop_seen\[$k\]" $stage1 $fab_leaves [fab_clear] $anchor]
        set event  [gate drop_event$k sg13g2_xor2_1 X A $stage1 B $seen]
        set keep   [gate drop_keep$k  sg13g2_nand2_1 Y A $write_drop B [port_net "ahb_hwdata\[$k\]"]]
        set flag   [net [db_name "u_registers.drop_flags\[$k\]"]]
        set next   [gate drop_next$k  sg13g2_a21o_1 X A1 $flag A2 $keep B1 $event]
        flop "u_registers.drop_flags\[$k\]" $next $fab_leaves [fab_clear] $anchor $flag
        lappend flags $next
    }

    # Read data
    # A transfer to word address 3 loads the flags' next value into bits 3:0,
    # and one to address 0 the new ID's low bits (0010 for 0001); every other
    # transfer keeps the frozen top's read multiplexer. Each bit's frozen value
    # passes one multiplexer, whose other input is made from the new selects.
    set select_drop [gate select_drop sg13g2_and4_1 X A $transfer B $upper_zero C $in(ahb_haddr[3]) D $in(ahb_haddr[2])]
    set low_zero    [gate low_zero    sg13g2_nor2_1 Y A $in(ahb_haddr[3]) B $in(ahb_haddr[2])]
    set select_id   [gate select_id   sg13g2_and3_1 X A $transfer B $upper_zero C $low_zero]
    set select_new  [gate select_new  sg13g2_or2_1  X A $select_drop B $select_id]
    for {set bit 0} {$bit < 4} {incr bit} {
        set flag [lindex $flags $bit]
        switch $bit {
            0       { set value [gate read_value$bit sg13g2_nor2b_1 Y A $select_id B_N $flag] }
            1       { set value [gate read_value$bit sg13g2_or2_1 X A $select_id B $flag] }
            default { set value [gate read_value$bit sg13g2_and2_1 X A $select_drop B $flag] }
        }
        set data_register [register "u_registers.ahb_hrdata\[$bit\]"]
        set data_pin [$data_register findITerm D]
        set frozen [$data_pin getNet]
        $data_pin disconnect
        set read [cell drop_flags_read$bit sg13g2_mux2_1 A0 $frozen A1 $value S $select_new]
        $data_pin connect [output $read X drop_flags_read${bit}_out]
    }
    puts "drop_flags: [llength $added] cells added"

    # Placement beside the loads
    # Each new cell starts on the start cell (or new cell already placed) on
    # its nets that lies nearest their mean place, which may fall on a
    # partition, and the legalizer takes it to the nearest free sites.
    proc neighbour_place {inst placed} {
        set places {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $::start_places $name] || [dict exists $placed $name]} {
                    lappend places [$neighbour getLocation]
                }
            }
        }
        if {[llength $places] == 0} { return {} }
        set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places])}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places])}]
        set best {}
        foreach place $places {
            set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$best eq {} || $d < $best_distance} {
                set best $place
                set best_distance $d
            }
        }
        return $best
    }

    set placed [dict create]
    for {set pass 0} {$pass < 4 && [dict size $placed] < [llength $added]} {incr pass} {
        foreach inst $added {
            if {[dict exists $placed [$inst getName]]} continue
            set place [neighbour_place $inst $placed]
            if {$place eq {}} continue
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
    if {[dict size $placed] < [llength $added]} { error "drop_flags: new cells without a placed neighbour" }
    legalize $added
    start_changes

    # New nets, and start nets whose pins changed
    set nets [signal_nets $added]
    foreach net $frozen_data { lappend nets [$net getName] }
    set rerouted {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        lappend rerouted [list routed $name]
    }
    route_nets [lsort -unique $nets] edit
    save_stage drop_flags_edit 0
    set out [open $records/drop_flags.changes.txt w]
    close $out
    append_lines $records/drop_flags.changes.txt [lmap inst $added { list added [$inst getName] [[$inst getMaster] getName] }]
    append_lines $records/drop_flags.changes.txt $rerouted
    puts "drop_flags: [llength $added] cells added, [llength $rerouted] nets routed"
    exit
}

# ============================================================================
# repair_func, repair_shift: hold repair of the endpoints that moved
# ============================================================================
# Each mode is timed on its own extraction of the layout so far and compared,
# endpoint by endpoint, with the start. The repair adds hold buffers
# (prefix drop_flags_hold_), placed and routed like the new logic.
if {[string match repair_* $step]} {
    set mode [string range $step 7 end]
    set previous [expr {$mode eq "func" ? "drop_flags_edit" : "drop_flags_repair_func"}]
    load_db $build_dir/$previous.odb $mode
    set region_group [$block findGroup top_logic]
    load_extracted $previous
    endpoint_slacks $records/drop_flags.before_$step.txt $drop_flags_window
    set moved [moved_endpoints $records/drop_flags.start_$mode.txt $records/drop_flags.before_$step.txt \
                   $drop_flags_setup_margin $drop_flags_hold_margin]
    puts "drop_flags: $mode, [llength $moved] endpoints moved under their margin"
    foreach entry $moved { puts "drop_flags:   $entry" }
    if {[lsearch -index 0 $moved setup] >= 0} { error "drop_flags: setup endpoints moved under the margin in $mode" }

    set known [dict create]
    foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
    set master_before [dict create]
    foreach inst [$block getInsts] { dict set master_before [$inst getName] [[$inst getMaster] getName] }
    set count [llength [lsearch -all -glob [dict keys $known] drop_flags_hold_*]]
    global_route -start_incremental

    # Cells in place are kept from the repair's resizing, which would take
    # sites that their neighbours hold, and every net but those into the
    # endpoints that moved is kept from its buffering: it may only add
    # buffers ahead of those endpoints.
    set open_nets [dict create]
    foreach entry $moved {
        set pin [get_pins -quiet [lindex $entry 1]]
        if {[llength $pin] != 1} { error "drop_flags: no pin [lindex $entry 1]" }
        dict set open_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set inst_touch [dict create]
    foreach inst [$block getInsts] {
        dict set inst_touch [$inst getName] [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
    set net_touch [dict create]
    foreach net [$block getNets] {
        if {[dict exists $open_nets [$net getName]]} continue
        dict set net_touch [$net getName] [$net isDoNotTouch]
        $net setDoNotTouch 1
    }
    if {[llength $moved] > 0} {
        repair_timing -hold -hold_margin $drop_flags_hold_margin -setup_margin $drop_flags_setup_margin \
            -skip_cell_moves -skip_size_down -skip_pin_swap -skip_gate_cloning
    }
    dict for {name value} $inst_touch { [$block findInst $name] setDoNotTouch $value }
    dict for {name value} $net_touch { [$block findNet $name] setDoNotTouch $value }
    set buffers {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $known $name]} {
            $inst rename drop_flags_hold_$count
            incr count
            lappend buffers $inst
        } elseif {[dict get $master_before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    if {[llength $changed] > 0} {
        error "drop_flags: the repair resized [llength $changed] cells: [lmap inst [lrange $changed 0 9] { $inst getName }]"
    }
    # A buffer joins the top logic's region where a cell that it drives is
    # in it, so that the legalizer keeps it beside that cell
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                set group [[$load getInst] getGroup]
                if {$group ne "NULL" && [$group getName] eq "top_logic" && [$load getInst] ne $inst} {
                    $region_group addInst $inst
                    break
                }
            }
            break
        }
    }
    set nets [signal_nets $buffers]
    if {[llength $buffers] > 0} {
        legalize $buffers
        start_changes
    }
    route_nets $nets $step
    save_stage drop_flags_$step 0
    append_lines $records/drop_flags.changes.txt [lmap inst $buffers { list added [$inst getName] [[$inst getMaster] getName] }]
    append_lines $records/drop_flags.changes.txt [lmap name $nets { list routed $name }]
    puts "drop_flags: $mode, [llength $buffers] hold buffers for [llength $moved] endpoints, [llength $nets] nets routed"
    exit
}

# ============================================================================
# fill: fillers, final database, DEF and netlist
# ============================================================================
# Start fillers clear of every new cell come back under their names and
# places; the gaps left around the new cells get fillers of their own.
if {$step eq "fill"} {
    load_db $build_dir/drop_flags_repair_shift.odb func 0
    set added [new_cells]
    set new_spans [dict create]
    foreach inst $added {
        set box [$inst getBBox]
        dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set removed {}
    foreach filler $start_fillers {
        lassign $filler name master x y orient
        set lib_master [[ord::get_db] findMaster $master]
        set covered 0
        if {[dict exists $new_spans $y]} {
            foreach span [dict get $new_spans $y] {
                lassign $span x0 x1
                if {$x < $x1 && $x + [$lib_master getWidth] > $x0} { set covered 1; break }
            }
        }
        if {$covered} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block $lib_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix drop_flags_fill_ $kit_fill_cells
    global_connect
    check_placement -verbose
    set resized [start_changes]
    puts "drop_flags: [expr {[llength $start_fillers] - [llength $removed]}] start fillers restored, [llength $removed] taken out"

    append_lines $records/drop_flags.changes.txt [lmap name $removed { list filler_removed $name }]
    append_lines $records/drop_flags.changes.txt [lmap name $resized { list resized $name }]

    # Summary: start nets routed again, apart from the new ones
    set start_nets [dict create]
    set in [open $records/drop_flags.start_nets.txt]
    foreach name [split [read $in] "\n"] { if {$name ne ""} { dict set start_nets $name 1 } }
    close $in
    set routed [dict create]
    set in [open $records/drop_flags.changes.txt]
    foreach line [split [read $in] "\n"] {
        if {[lindex $line 0] eq "routed" && [dict exists $start_nets [lindex $line 1]]} { dict set routed [lindex $line 1] 1 }
    }
    close $in
    set hold_buffers [llength [lsearch -all -glob [lmap inst $added { $inst getName }] drop_flags_hold_*]]
    set out [open $records/drop_flags.summary.txt w]
    puts $out "cells_added [llength $added]"
    puts $out "hold_buffers $hold_buffers"
    puts $out "cells_resized [llength $resized]"
    puts $out "cells_moved 0"
    puts $out "start_nets_routed_again [dict size $routed]"
    puts $out "start_fillers_taken_out [llength $removed]"
    close $out

    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $finish_netlist_skip {
                if {[string match $pattern [$master getName]]} { lappend fill_masters [$master getName] }
            }
        }
    }
    write_verilog -remove_cells $fill_masters $build_dir/final.v
    save_stage final
    exit
}

# ============================================================================
# check: the final layout against the start, in both modes
# ============================================================================
# Fails if any endpoint that the ECO moved lies under its margin, or if any
# check misses in either mode.
if {$step eq "check"} {
    set modes {func shift}
    load_db $build_dir/final.odb func 1
    load_extracted final
    set failed 0
    set summary [open $records/drop_flags.check.txt w]
    foreach mode $modes {
        if {$mode eq "shift"} {
            read_mode shift
            read_extracted final
        }
        endpoint_slacks $records/drop_flags.final_$mode.txt $drop_flags_window
        report_checks -path_delay max -group_path_count 3 -digits 3 > $records/drop_flags.final_$mode.setup.rpt
        report_checks -path_delay min -group_path_count 3 -digits 3 > $records/drop_flags.final_$mode.hold.rpt
        set moved [moved_endpoints $records/drop_flags.start_$mode.txt $records/drop_flags.final_$mode.txt \
                       $drop_flags_setup_margin $drop_flags_hold_margin]
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts $summary [format "%s worst_setup_ns %.4f worst_hold_ns %.4f moved_under_margin %d" $mode $setup $hold [llength $moved]]
        foreach entry $moved { puts $summary "  moved $entry" }
        if {[llength $moved] > 0 || $setup < 0 || $hold < 0} { set failed 1 }
    }
    close $summary
    puts [read [set in [open $records/drop_flags.check.txt]]]
    close $in
    if {$failed} { error "drop_flags: timing of the ECO'd top fails, see $records/drop_flags.check.txt" }
    exit
}

error "drop_flags: unknown step $step"
