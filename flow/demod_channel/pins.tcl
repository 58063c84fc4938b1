# ============================================================================
# pins.tcl : pin edges of the channel partition
# ============================================================================
# ADC samples and the clock enter on the west edge, the marker on the east
# edge, both at band height. All other pins sit on the south edge east of
# the south macro row, under the pocket that holds the output logic.

proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName]; break }
        }
    }
    return $names
}

set die     [$block getDieArea]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set inset   $floorplan_pin_halo

set west_pins  [port_names {ch_clk adc_i* adc_q*}]
set east_pins  [port_names {fe_marker fe_freq*}]
set placed     [concat $west_pins $east_pins]
set south_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {$name ni $placed} { lappend south_pins $name }
}

set band_pins [format "%.2f-%.2f" [expr {$band_y0 + $inset}] [expr {$band_y1 - $inset}]]
set_io_pin_constraint -pin_names $west_pins  -region left:$band_pins
set_io_pin_constraint -pin_names $east_pins  -region right:$band_pins
set_io_pin_constraint -pin_names $south_pins \
    -region [format "bottom:%.2f-%.2f" [expr {$south_x1 + $inset}] [expr {$die_x1 - $inset}]]

place_pins -hor_layers $floorplan_pin_layer_h -ver_layers $floorplan_pin_layer_v \
    -min_distance 2 -min_distance_in_tracks
