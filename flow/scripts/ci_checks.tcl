# ============================================================================
# ci_checks.tcl : placed-design checks for continuous integration
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_stage place

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "CI-CHECK FAIL: $message"
}

# Timing constraints
# check_setup prints nothing when every endpoint is constrained and clocked.
set setup_report $reports/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops \
    -generated_clocks -multiple_clock > $setup_report
set channel [open $setup_report r]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
    fail "check_setup reports problems (see $setup_report)"
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[llength $macros] == 0} {
    fail "no macro found"
}

# Supplies
# Every supply pin of every instance must sit on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "unconnected supply pin [$inst getName]/[$mterm getName]"
            }
        }
    }
}
if {$open_supplies > 0} {
    fail "$open_supplies supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "supply net [$net getName] fails the grid check: $message"
    }
}

if {[llength $failures] > 0} {
    puts "CI-CHECK: [llength $failures] failures"
    exit 1
}
puts "CI-CHECK: placed design passes"
