# ============================================================================
# pins.tcl : top-level pins and clock muxes at their ports
# ============================================================================

proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName]; break }
        }
    }
    return $names
}

# Span in y (um) of the partition's pins that match the patterns
proc partition_pin_span {patterns} {
    set low 1e30
    set high -1e30
    foreach mterm [$::partition_master getMTerms] {
        set match 0
        foreach pattern $patterns { if {[string match $pattern [$mterm getName]]} { set match 1 } }
        if {!$match} continue
        set box [$mterm getBBox]
        set low  [expr {min($low,  [um [$box yMin]])}]
        set high [expr {max($high, [um [$box yMax]])}]
    }
    if {$low > $high} { error "pins: the partition has no pin like $patterns" }
    return [list $low $high]
}

proc pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# ADC samples and channel clocks
# ----------------------------------------------------------------------------
# The west edge carries the channels in order, 0 to 3 from north to south.
# The arm holds u_channel0, u_channel1 and u_channel3 from north to south,
# and each of these takes its pins on the west edge beside its own west
# pins. u_channel2 stands under the notch: its pins enter level with the
# channel between the arm's second and third partitions, which carries them
# east straight to its west pins at the same height. (Carried along the
# south channel and north through the vertical channel, as first planned,
# they crossed the arm's outputs there: 164 nets passed one row of the
# 40 um vertical channel, and global routing overflowed by 1,909 tracks.)
# Slots are found from floorplan_arm and floorplan_corner, not assumed.
lassign [partition_pin_span {ch_clk adc_i* adc_q*}] west_low west_high
set west_mid [expr {($west_low + $west_high) / 2}]

for {set slot 0} {$slot < [llength $floorplan_arm]} {incr slot} {
    set arm_slot([lindex $floorplan_arm $slot]) $slot
}
proc channel_of {partition} {
    if {![regexp {^u_channel([0-9]+)$} $partition -> k]} { error "pins: partition name $partition" }
    return $k
}

set placed {}
for {set k 0} {$k < 4} {incr k} {
    set pins [port_names [list ch_clk$k adc${k}_i* adc${k}_q*]]
    set reach [expr {([llength $pins] + 6) * $floorplan_pin_spacing}]
    if {[info exists arm_slot(u_channel$k)]} {
        set level [expr {$arm_y($arm_slot(u_channel$k)) + $west_mid}]
    } elseif {"u_channel$k" eq $floorplan_corner} {
        set level [expr {($arm_y(2) + $part_h + $arm_y(1)) / 2}]
    } else {
        error "pins: u_channel$k is in no slot"
    }
    set y0 [expr {$level - $reach / 2}]
    set y1 [expr {$level + $reach / 2}]
    set_io_pin_constraint -pin_names $pins -region [format "left:%.2f-%.2f" $y0 $y1]
    lappend placed {*}$pins
}

# ----------------------------------------------------------------------------
# Front-end pins on the notch
# ----------------------------------------------------------------------------
# The front-end controller in the notch drives the arm's channels across its
# west edge and the channel under it across its south edge. The pin placer
# keeps pins on the die's outline, so these pins are placed on the notch
# edges one by one: the two northern arm channels level with their
# partitions' east pins, the southern one at the foot of the west edge (the
# vertical channel takes it south), and the channel under the notch over the
# gap east of its partition.
lassign [partition_pin_span {fe_marker fe_freq*}] east_low east_high
set pin_depth 1.0

# Each pin keeps its layer's least spacing from the notch's blockage, which
# the router's checker takes for a shape of another net.
set gap_h [um [[$tech findLayer $floorplan_pin_layer_h] getSpacing]]
set gap_v [um [[$tech findLayer $floorplan_pin_layer_v] getSpacing]]

# West edge of the notch, from south to north: each group at its partition's
# east pins where the notch reaches them, else just above the group below.
set next_y [expr {$notch_y0 + $floorplan_channel / 2}]
foreach slot {2 1 0} {
    set k [channel_of [lindex $floorplan_arm $slot]]
    set y [expr {$slot < 2 ? max($arm_y($slot) + $east_low, $next_y) : $next_y}]
    foreach pin [port_names [list fe${k}_marker fe${k}_freq*]] {
        place_pin -pin_name $pin -layer $floorplan_pin_layer_h -pin_size [list $pin_depth 0.3] \
            -location [list [expr {$notch_x0 - $gap_h - $pin_depth / 2}] [snap $y $kit_track_y_pitch]]
        set y [expr {$y + $floorplan_pin_pitch}]
    }
    set next_y [expr {$y + $floorplan_channel / 2}]
}

# South edge of the notch, over the gap east of the partition under it
set k [channel_of $floorplan_corner]
set x [expr {$corner_x + $part_w + $floorplan_channel}]
foreach pin [port_names [list fe${k}_marker fe${k}_freq*]] {
    place_pin -pin_name $pin -layer $floorplan_pin_layer_v -pin_size [list 0.3 $pin_depth] \
        -location [list [snap $x $kit_track_x_pitch] [expr {$notch_y0 - $gap_v - $pin_depth / 2}]]
    set x [expr {$x + $floorplan_pin_pitch}]
}

# ----------------------------------------------------------------------------
# Scan and fabric clocks
# ----------------------------------------------------------------------------
# scan_clk feeds the four muxes up the strip and the fabric mux, so its pin
# stands at the foot of the strip, and fab_clk at the west end of the top
# logic. The longest scan leg is then the strip's height, not the south
# edge and the strip together, which would leave no room for it in the
# insertion budget.
set scan_clk_x [snap [expr {$arm_x / 2}] $kit_track_x_pitch]
place_pin -pin_name scan_clk -layer $floorplan_pin_layer_v -pin_size [list 0.3 $pin_depth] \
    -location [list $scan_clk_x [expr {$pin_depth / 2}]]
set fab_clk_x [snap [expr {$corner_x + $floorplan_channel}] $kit_track_x_pitch]
place_pin -pin_name fab_clk -layer $floorplan_pin_layer_v -pin_size [list 0.3 $pin_depth] \
    -location [list $fab_clk_x [expr {$pin_depth / 2}]]
lappend placed scan_clk fab_clk

# ----------------------------------------------------------------------------
# Stream, AHB-Lite, reset and test
# ----------------------------------------------------------------------------
# The front-end ports stand on the notch's edges, so every other port
# leaves on the south edge under the top logic.
set fe_pins [port_names {fe*_marker fe*_freq*}]
set south_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {$name in $placed || $name in $fe_pins} continue
    lappend south_pins $name
}
set_io_pin_constraint -pin_names $south_pins \
    -region [format "bottom:%.2f-%.2f" [expr {$fab_clk_x + $floorplan_pin_spacing}] [expr {$die_w - $floorplan_channel}]]

# The pins keep floorplan_pin_spacing apart, which spreads the 257 pins of
# the south edge over its length instead of a dense cluster at its west end.
place_pins -hor_layers $floorplan_pin_layer_h -ver_layers $floorplan_pin_layer_v \
    -min_distance $floorplan_pin_spacing

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------
# Each channel's test-clock mux stands in the strip in the row nearest its
# clock pin, so that the partition's branch and the top logic's branch leave
# from one mux. The fabric mux stands over the fab_clk pin.
proc place_mux {mux x y} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells $mux*]]]
    set master [$inst getMaster]
    set x [snap_down [expr {$x - [um [$master getWidth]] / 2}] $::kit_site_width]
    set best ""
    set best_distance 1e30
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[um [$box xMin]] > $x || [um [$box xMax]] < $x + [um [$master getWidth]]} continue
        set distance [expr {abs(([um [$box yMin]] + [um [$box yMax]]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "pins: no row for $mux at ($x, $y)" }
    place_inst -name [$inst getName] -location [list $x [um [[$best getBBox] yMin]]] -status LOCKED \
        -orientation [$best getOrient]
}

for {set k 0} {$k < 4} {incr k} {
    lassign [pin_centre ch_clk$k] x y
    place_mux [lindex $floorplan_clock_muxes $k] [expr {$arm_x / 2}] $y
}
lassign [pin_centre fab_clk] x y
place_mux $floorplan_fab_mux $x $kit_row_height
