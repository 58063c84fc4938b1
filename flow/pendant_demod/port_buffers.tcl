# ============================================================================
# port_buffers.tcl : a kept buffer at every data port
# ============================================================================
# Timing repair may merge a port buffer into the logic behind it, and
# sign-off then finds the port meeting logic directly. Every data port gets
# a buffer back where it lost it, and every port buffer is kept from then on.

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}
}

proc keep_port_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }

    set added 0
    set kept 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$term getName] in $clock_ports} continue
        set cells [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength $cells] == 0} continue

        # One buffer on the port's net, else a new one next to the port
        set buffer ""
        if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
            set buffer [lindex $cells 0]
        } else {
            set name [regsub -all {[^A-Za-z0-9]} [$term getName] _]
            set new [insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
                -buffer_name port_buffer_$name -net_name port_net_$name]
            set buffer [$block findInst [get_full_name $new]]
            incr added
        }
        $buffer setDoNotTouch 1
        incr kept
    }
    puts "port buffers: $added added, $kept kept"
}
