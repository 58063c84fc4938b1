# ============================================================================
# scan_stitch.tcl : order scan flip-flops by placement and stitch chains
# ============================================================================

namespace eval ::scan_stitch {

  # Chains of each level. The partition splits its one clock domain by
  # location; the top gives each clock root a chain of its own.
  variable plans {
    demod_channel {
      split {0 1}
    }
    pendant_demod {
      domains {
        8  u_clock_mux_ch0
        9  u_clock_mux_ch1
        10 u_clock_mux_ch2
        11 u_clock_mux_ch3
        12 u_clock_mux_fab
      }
    }
  }

  variable output_buffer sg13g2_buf_2
  variable longest_group 4

  # Source of a net through buffers and inverter pairs; synthesis may buffer
# scan_en with two inverters, which leaves its polarity unchanged.
proc buffered_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { break }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inversions
    } else {
      break
    }
  }
  if {$inversions % 2} { return "NULL" }
  return $net
}

proc fail {message} {
    error "scan_stitch: $message"
  }

  proc is_scan_flop {master} {
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"
          && [$master findMTerm Q] ne "NULL"}
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # ==========================================================================
  # Clock roots
  # ==========================================================================

  # Follows a clock pin back through buffers, inverters and clock gates to a
  # test-clock mux or a port. Returns {root inversions}.
  proc clock_root {net} {
    variable root_of_net
    set start [$net getName]
    if {[info exists root_of_net($start)]} {
      return $root_of_net($start)
    }
    set inversions 0
    set root ""
    for {set depth 0} {$depth < 100 && $root eq ""} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set root "port:[$bterm getName]"
        }
      }
      if {$root ne ""} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        set root "undriven:[$net getName]"
        break
      }
      set inst   [$driver getInst]
      set name   [$inst getName]
      set master [[$inst getMaster] getName]
      if {[regexp {(?:^|[./])(u_clock_mux_[A-Za-z0-9_]+?)(?:[./]|$)} $name -> mux]} {
        set root "mux:$mux"
        break
      }
      if {[[$driver getMTerm] getName] eq "GCLK"} {
        set net [[$inst findITerm CLK] getNet]
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] == 1 && [regexp {_(buf|inv|dlygate)} $master -> kind]} {
        if {$kind eq "inv"} {
          set inversions [expr {1 - $inversions}]
        }
        set net [[lindex $inputs 0] getNet]
        continue
      }
      set root "cell:$name"
    }
    if {$root eq ""} {
      set root "loop:$start"
    }
    set root_of_net($start) [list $root $inversions]
    return $root_of_net($start)
  }

  # ==========================================================================
  # Synchronizer stages
  # ==========================================================================

  # Loads of a register output other than scan pins
  proc functional_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
      return $loads
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" || $pin eq "SCE") && [is_scan_flop [[$iterm getInst] getMaster]]} {
        continue
      }
      lappend loads $iterm
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
    return $loads
  }

  # A first stage takes a constant, a port, a block pin or another domain's
  # register on D, and feeds exactly one register of its own domain.
  proc next_stage {flop} {
    variable flop_domain
    variable flop_by_name
    set inst [dict get $flop inst]
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [functional_loads [$inverted getNet]] ne ""} {
      return ""
    }
    set loads [functional_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    if {[catch {$load getMTerm}] || [[$load getMTerm] getName] ne "D"} {
      return ""
    }
    set next [[$load getInst] getName]
    if {![info exists flop_by_name($next)]} {
      return ""
    }
    if {$flop_domain($next) ne $flop_domain([$inst getName])} {
      return ""
    }
    return $next
  }

  proc is_first_stage {flop} {
    variable flop_domain
    variable flop_by_name
    set inst [dict get $flop inst]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      return 1
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match *tie* [$master getName]] || [$master getType] ne "CORE"} {
      return 1
    }
    set name [$source getName]
    if {[info exists flop_by_name($name)]
        && $flop_domain($name) ne $flop_domain([$inst getName])} {
      return 1
    }
    return 0
  }

  # ==========================================================================
  # Ordering
  # ==========================================================================

  # Boustrophedon over a U: up the west half of the units' box, down the
  # east half, so both chain ends lie near the south edge.
  proc serpentine {units} {
    set count [llength $units]
    if {$count < 3} {
      return $units
    }
    set xs {}
    foreach unit $units {
      lappend xs [dict get $unit x]
    }
    set xs [lsort -real $xs]
    set split [lindex $xs [expr {$count / 2}]]
    set west {}
    set east {}
    foreach unit $units {
      if {[dict get $unit x] < $split} {
        lappend west $unit
      } else {
        lappend east $unit
      }
    }
    return [concat [bands $west up] [bands $east down]]
  }

  proc bands {units direction} {
    set count [llength $units]
    if {$count == 0} {
      return {}
    }
    set xmin 1e30; set xmax -1e30; set ymin 1e30; set ymax -1e30
    foreach unit $units {
      set x [dict get $unit x]
      set y [dict get $unit y]
      set xmin [expr {min($xmin, $x)}]
      set xmax [expr {max($xmax, $x)}]
      set ymin [expr {min($ymin, $y)}]
      set ymax [expr {max($ymax, $y)}]
    }

    # Band height that balances vertical against horizontal wire
    set area   [expr {max(1.0, ($xmax - $xmin) * ($ymax - $ymin))}]
    set height [expr {max(5.0 * $::scan_stitch::unit_dbu, sqrt(3.0 * $area / $count))}]
    set rows   [expr {int(($ymax - $ymin) / $height) + 1}]

    set band_units [lrepeat $rows {}]
    foreach unit $units {
      set row [expr {int(([dict get $unit y] - $ymin) / $height)}]
      if {$direction eq "down"} {
        set row [expr {$rows - 1 - $row}]
      }
      lset band_units $row [concat [lindex $band_units $row] [list $unit]]
    }

    set order {}
    set ascending [expr {$direction eq "down"}]
    foreach band $band_units {
      set sorted [lsort -real -command compare_x $band]
      if {!$ascending} {
        set sorted [lreverse $sorted]
      }
      set order [concat $order $sorted]
      set ascending [expr {!$ascending}]
    }
    return $order
  }

  proc compare_x {a b} {
    set difference [expr {[dict get $a x] - [dict get $b x]}]
    expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
  }

  # ==========================================================================
  # Connection
  # ==========================================================================

  proc connect_input {block index first_inst} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
      fail "[$block getName] has no port scan_in\[$index\]"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
    if {[$net getITerms] ne ""} {
      fail "scan_in\[$index\] already has loads; is the design stitched twice?"
    }
    set scd [$first_inst findITerm SCD]
    $scd disconnect
    $scd connect $net
  }

  # The RTL ties the scan outputs low, often through a buffer. That buffer is
  # reused; a bare tie cell is replaced by a new buffer.
  proc connect_output {block index last_inst} {
    variable output_buffer
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
      fail "[$block getName] has no port scan_out\[$index\]"
    }
    set q_net [[$last_inst findITerm Q] getNet]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[string match *tie* $master]} {
        if {[llength [$net getITerms]] != 1} {
          fail "the tie cell on scan_out\[$index\] drives other loads"
        }
        odb::dbInst_destroy $inst
      } elseif {[llength $inputs] == 1 && [string match *_buf_* $master]} {
        set input [lindex $inputs 0]
        set source [driver_of [$input getNet]]
        if {$source eq "" || ![string match *tie* [[[$source getInst] getMaster] getName]]} {
          fail "scan_out\[$index\] is not tied off; is the design stitched twice?"
        }
        $input disconnect
        $input connect $q_net
        return [$inst getName]
      } else {
        fail "scan_out\[$index\] is driven by [$inst getName] ($master)"
      }
    }

    set master [[ord::get_db] findMaster $output_buffer]
    set name "scan_out_buffer_$index"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $net
    set location [$last_inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    if {[$last_inst isPlaced]} {
      $buffer setPlacementStatus PLACED
    }
    return $name
  }

  proc stitch {block index flops} {
    variable flop_by_name
    set first [dict get $flop_by_name([lindex $flops 0]) inst]
    connect_input $block $index $first
    set previous [[$first findITerm Q] getNet]
    foreach name [lrange $flops 1 end] {
      set inst [dict get $flop_by_name($name) inst]
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set last [dict get $flop_by_name([lindex $flops end]) inst]
    return [connect_output $block $index $last]
  }

  # ==========================================================================
  # Main
  # ==========================================================================

  proc report_path {} {
    global env
    if {[info exists env(SCAN_CHAIN_REPORT)] && $env(SCAN_CHAIN_REPORT) ne ""} {
      return $env(SCAN_CHAIN_REPORT)
    }
    if {[info exists env(REPORTS_DIR)] && $env(REPORTS_DIR) ne ""} {
      return [file join $env(REPORTS_DIR) scan_chains.txt]
    }
    fail "set SCAN_CHAIN_REPORT or REPORTS_DIR for the chain report"
  }

  proc run {} {
    variable plans
    variable longest_group
    variable flop_by_name
    variable flop_domain
    variable root_of_net
    array unset flop_by_name
    array unset flop_domain
    array unset root_of_net

    set db [ord::get_db]
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
      fail "no design is loaded"
    }
    set block [[$db getChip] getBlock]
    set design [$block getName]
    if {![dict exists $plans $design]} {
      fail "no chain plan for $design"
    }
    set plan [dict get $plans $design]
    variable unit_dbu [$db getDbuPerMicron]
    set report [report_path]

    # Scan flip-flops, their places and clock roots
    set domains [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![is_scan_flop $master]} {
        continue
      }
      set name [$inst getName]
      if {![$inst isPlaced]} {
        fail "$name is not placed; run global placement first"
      }
      set box [$inst getBBox]
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL"} {
        fail "$name has no clock"
      }
      lassign [clock_root $clock] root inversions
      if {![string match port:* $root] && ![string match mux:* $root]} {
        fail "the clock of $name comes from $root, not from a port or test-clock mux"
      }
      set flop [dict create inst $inst name $name root $root falling $inversions \
                  x [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                  y [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      set flop_by_name($name) $flop
      set flop_domain($name) "$root/$inversions"
      dict lappend domains $root $name
    }
    if {[array size flop_by_name] == 0} {
      fail "$design has no scan flip-flops; run scan_swap.tcl after the floorplan"
    }

    # Clock gates must pass the clock while shifting
    set enable_port [$block findBTerm scan_en]
    if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
      fail "$design has no connected port scan_en"
    }
    foreach inst [$block getInsts] {
      set test_enable [$inst findITerm SCE]
      if {$test_enable ne "NULL" && [$inst findITerm GCLK] ne "NULL"
          && [buffered_source [$test_enable getNet]] ne [$enable_port getNet]} {
        fail "the test enable of clock gate [$inst getName] is not scan_en"
      }
    }

    # Synchronizer stages stay together, so no chain ends on a first stage
    # and a first stage feeds its own second stage alone.
    set grouped [dict create]
    set units_of_root [dict create]
    set first_stages 0
    foreach name [lsort [array names flop_by_name]] {
      set flop $flop_by_name($name)
      if {[dict exists $grouped $name] || ![is_first_stage $flop]} {
        continue
      }
      set members [list $name]
      set current $flop
      while {[llength $members] < $longest_group} {
        set next [next_stage $current]
        if {$next eq "" || [dict exists $grouped $next] || [lsearch -exact $members $next] >= 0} {
          break
        }
        lappend members $next
        set current $flop_by_name($next)
      }
      if {[llength $members] == 1} {
        continue
      }
      incr first_stages
      foreach member $members {
        dict set grouped $member 1
      }
      dict lappend units_of_root [dict get $flop root] \
        [dict create members $members x [dict get $flop x] y [dict get $flop y] \
           falling [dict get $flop falling]]
    }
    foreach name [lsort [array names flop_by_name]] {
      if {[dict exists $grouped $name]} {
        continue
      }
      set flop $flop_by_name($name)
      dict lappend units_of_root [dict get $flop root] \
        [dict create members [list $name] x [dict get $flop x] y [dict get $flop y] \
           falling [dict get $flop falling]]
    }

    # Chains of the plan
    set chains [dict create]
    if {[dict exists $plan split]} {
      set indexes [dict get $plan split]
      if {[dict size $units_of_root] != 1} {
        fail "$design has clock roots [dict keys $units_of_root]; its plan expects one"
      }
      set units [lindex [dict values $units_of_root] 0]
      set units [lsort -real -command compare_x $units]
      set total [array size flop_by_name]
      set parts [llength $indexes]
      set part 0
      set taken 0
      foreach unit $units {
        dict lappend chains [lindex $indexes $part] $unit
        incr taken [llength [dict get $unit members]]
        if {$part < $parts - 1 && $taken >= ($part + 1) * $total / double($parts)} {
          incr part
        }
      }
    } else {
      set known {}
      foreach {index mux} [dict get $plan domains] {
        set root "mux:$mux"
        lappend known $root
        if {![dict exists $units_of_root $root]} {
          fail "no scan flip-flop is clocked from $mux (chain $index)"
        }
        dict set chains $index [dict get $units_of_root $root]
      }
      foreach root [dict keys $units_of_root] {
        if {[lsearch -exact $known $root] < 0} {
          set count [llength [dict get $units_of_root $root]]
          fail "$count scan units are clocked from $root, which has no chain"
        }
      }
    }

    # Order, stitch and report
    set lines [list [format "# %-5s %-7s %-9s %-7s %-22s %s" chain length wire_um falling domain "first last"]]
    set order_lines [list "# chain position instance"]
    foreach index [lsort -integer [dict keys $chains]] {
      set units [dict get $chains $index]

      # Falling-edge registers shift first, so each clock moves the chain once
      set falling {}
      set rising {}
      foreach unit $units {
        if {[dict get $unit falling]} {
          lappend falling $unit
        } else {
          lappend rising $unit
        }
      }
      set flops {}
      foreach unit [concat [serpentine $falling] [serpentine $rising]] {
        set flops [concat $flops [dict get $unit members]]
      }

      set wire 0.0
      set previous ""
      set position 0
      foreach name $flops {
        set flop $flop_by_name($name)
        if {$previous ne ""} {
          set wire [expr {$wire + abs([dict get $flop x] - [dict get $previous x])
                                + abs([dict get $flop y] - [dict get $previous y])}]
        }
        set previous $flop
        lappend order_lines "$index $position $name"
        incr position
      }
      set wire [expr {$wire / $unit_dbu}]

      set root [dict get $flop_by_name([lindex $flops 0]) root]
      stitch $block $index $flops
      set falling_count 0
      foreach unit $falling {
        incr falling_count [llength [dict get $unit members]]
      }
      lappend lines [format "  %-5d %-7d %-9.0f %-7d %-22s %s %s" $index [llength $flops] \
                       $wire $falling_count $root [lindex $flops 0] [lindex $flops end]]
      puts [format "scan_stitch: chain %2d  %6d flip-flops  %8.0f um  %s" $index \
              [llength $flops] $wire $root]
    }
    lappend lines "# synchronizer groups kept together: $first_stages"

    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
    set channel [open "[file rootname $report]_order.txt" w]
    puts $channel [join $order_lines "\n"]
    close $channel
    puts "scan_stitch: [dict size $chains] chains of [array size flop_by_name] flip-flops, report $report"
  }
}

::scan_stitch::run
