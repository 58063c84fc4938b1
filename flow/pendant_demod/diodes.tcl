# ============================================================================
# diodes.tcl : antenna diodes at the partitions' pins
# ============================================================================
# The partitions' abstracts carry no antenna figures, so the router cannot
# see the gates behind their input pins, nor count the long wires that
# their outputs drive. A diode stands beside each partition input and beside
# each gate that a partition output drives, before global routing.

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $kit_diode_cell]
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set diode_pin [$mterm getName] }
}

proc add_diode {net x y} {
    set name partition_diode_[incr ::diode_count]
    set diode [odb::dbInst_create $::block $::diode_master $name]
    [$diode findITerm $::diode_pin] connect $net
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
}

set diode_count 0
set inputs 0
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit_macro_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "diodes: no shape for [$inst getName]/[[$iterm getMTerm] getName]" }
            add_diode $net $x $y
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
                incr gates
            }
        }
    }
}
puts "diodes: $diode_count diodes, $inputs at partition inputs, $gates at gates that partitions drive"

detailed_placement
global_connect
