# ============================================================================
# macro_clock.tcl : SRAM clock arrival against its read registers
# ============================================================================
# The SRAM's clock must not arrive later than that of the registers that
# take its read data. A tree balances the macro with the registers, so
# hoist_macro_clocks moves each macro's clock pin up its branch to the
# nearest net of the same polarity.
# check_macro_clocks compares each macro with its earliest reader by late
# arrivals, the slow corner's, where the 7.4 ns read binds; early arrivals
# are printed beside them.

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc net_loads {net} {
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr loads }
    }
    return $loads
}

# The branch is climbed to the nearest net of the same polarity whose driver
# has room for one more load under the library's fanout limit (8 on IHP);
# a full net is passed by for the next one up.
proc hoist_macro_clocks {pin_name {max_fanout 8}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_term [$inst findITerm $pin_name]
        set leaf_net [$clock_term getNet]

        set net $leaf_net
        set inverted 0
        set steps 0
        set target ""
        while {1} {
            set driver [net_driver $net]
            if {$driver eq ""} break
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {![string match *buf* $master] && ![string match *inv* $master]} break
            set net [[$cell findITerm A] getNet]
            if {[string match *inv* $master]} { set inverted [expr {!$inverted}] }
            incr steps
            if {!$inverted && [net_loads $net] < $max_fanout} {
                set target $net
                break
            }
        }
        if {$target eq ""} {
            puts "hoist_macro_clocks: [$inst getName] stays on [$leaf_net getName]"
            continue
        }

        $clock_term disconnect
        $clock_term connect $target
        puts "hoist_macro_clocks: [$inst getName]/$pin_name moved $steps stages up to [$target getName]\
              ([net_loads $target] loads)"
    }
}

# Late arrival of the earliest register that takes a macro's read data
proc macro_reader_arrival {name} {
    set reader_late 1e30
    foreach data_pin [get_pins $name/A_DOUT*] {
        foreach end [get_fanout -from $data_pin -endpoints_only -flat] {
            set cell [get_cells -of_objects $end]
            set clk [lindex [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] 0]
            if {$clk eq ""} continue
            set reader_late [expr {min($reader_late, [get_property $clk arrival_max_rise])}]
        }
    }
    return $reader_late
}

# A hoisted clock pin skips a whole leaf stage and reached the SRAM 0.28 to
# 0.49 ns ahead of its earliest reader on a routed partition (run 012's flat
# timing). That lead counts into the skew of the channel's clock domain, and
# in scan shift into that of the whole block, so pad_macro_clocks brings it
# down to the given lead: pads go in front of the macro's clock pin, the
# longest first, and a pad that would leave less than lead - tolerance is
# taken out for the next shorter one. Wires are estimated from placement.
proc pad_macro_clocks {pin_name lead tolerance pad_cells} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name   [$inst getName]
        set reader [macro_reader_arrival $name]
        if {$reader > 1e29} {
            puts "pad_macro_clocks: $name has no read register"
            continue
        }
        set clock_term [$inst findITerm $pin_name]
        set box [$clock_term getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set start [get_property [get_pins $name/$pin_name] arrival_max_rise]
        set arrival $start
        set pads 0
        foreach pad_cell $pad_cells {
            while {$reader - $arrival > $lead + $tolerance} {
                insert_buffer -load_pins [get_pins $name/$pin_name] -buffer_cell $pad_cell \
                    -location $location -buffer_name macro_clock_pad -net_name macro_clock_pad
                set pad [[net_driver [$clock_term getNet]] getInst]
                detailed_placement
                estimate_parasitics -placement
                set padded [get_property [get_pins $name/$pin_name] arrival_max_rise]
                if {$reader - $padded < $lead - $tolerance} {
                    remove_macro_pad $pad
                    detailed_placement
                    estimate_parasitics -placement
                    set arrival [get_property [get_pins $name/$pin_name] arrival_max_rise]
                    break
                }
                set arrival $padded
                incr pads
            }
        }
        puts [format "pad_macro_clocks: %s/%s %d pads, lead %.3f to %.3f ns" \
            $name $pin_name $pads [expr {$reader - $start}] [expr {$reader - $arrival}]]
    }
}

# Takes a pad out again: its loads go back to its input net
proc remove_macro_pad {inst} {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach term [$out_net getITerms] {
        if {[$term getInst] eq $inst} continue
        $term disconnect
        $term connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

proc check_macro_clocks {} {

    set late_macros 0
    set out [open $::reports/macro_clock.rpt w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set clock_pin [get_pins $name/A_CLK]
        set macro_late  [get_property $clock_pin arrival_max_rise]
        set macro_early [get_property $clock_pin arrival_min_rise]
        set reader_late  1e30
        set reader_early 1e30
        set reader ""
        foreach data_pin [get_pins $name/A_DOUT*] {
            foreach end [get_fanout -from $data_pin -endpoints_only -flat] {
                set cell [get_cells -of_objects $end]
                set clk [lindex [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] 0]
                if {$clk eq ""} continue
                set late  [get_property $clk arrival_max_rise]
                set early [get_property $clk arrival_min_rise]
                if {$late < $reader_late} { set reader_late $late; set reader [get_full_name $clk] }
                set reader_early [expr {min($reader_early, $early)}]
            }
        }
        set verdict ok
        if {$reader ne "" && $macro_late > $reader_late} {
            set verdict LATE
            incr late_macros
        }
        puts $out [format "%-40s macro %.3f/%.3f ns  earliest reader %.3f/%.3f ns  %-4s %s" \
            $name $macro_early $macro_late $reader_early $reader_late $verdict $reader]
    }
    close $out
    puts "macro clock: $late_macros macro(s) clocked after their read registers"
    return $late_macros
}
