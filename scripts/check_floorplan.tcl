# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

namespace eval ::floorplan_check {
  variable problems 0

  # The band is sized in whole rows, so the target holds within two points.
  variable utilization_target    0.53
  variable utilization_tolerance 0.02
  variable channel_limit         40.0
  variable top_signal_layer      Metal5
}

proc ::floorplan_check::result {ok item detail} {
  variable problems
  if {$ok} {
    puts [format "  pass  %-22s %s" $item $detail]
  } else {
    puts [format "  FAIL  %-22s %s" $item $detail]
    incr problems
  }
}

proc ::floorplan_check::require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: FAIL $name is not set"
    puts "usage: DEF=placed.def LEFS=\"tech cells macros\" SETTINGS=flow/NAME/settings.tcl"
    puts "       \[CHAIN_REPORTS=\"reports\"\] openroad -exit scripts/check_floorplan.tcl"
    exit 1
  }
  return $::env($name)
}

proc ::floorplan_check::microns {value} {
  expr {$value / double([[ord::get_db] getDbuPerMicron])}
}

proc ::floorplan_check::box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Edge of the die that a port's pin lies on
proc ::floorplan_check::pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  return [box_um [[lindex $pins 0] getBBox]]
}

proc ::floorplan_check::pin_side {bterm die} {
  set box [pin_box $bterm]
  if {$box eq ""} {
    return unplaced
  }
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set tolerance 0.01
  if {abs($x0 - $dx0) < $tolerance} { return west }
  if {abs($x1 - $dx1) < $tolerance} { return east }
  if {abs($y0 - $dy0) < $tolerance} { return south }
  if {abs($y1 - $dy1) < $tolerance} { return north }
  return inside
}

proc ::floorplan_check::signal_bterms {block} {
  set terms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend terms $bterm
    }
  }
  return $terms
}

proc ::floorplan_check::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Scan chains, traced through the database
# ============================================================================

proc ::floorplan_check::is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# Scan loads of a net, looking through buffers, inverters and delay cells.
# Each load comes with the number of inversions on its way, modulo 2.
proc ::floorplan_check::scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list $parity port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $master]} {
        lappend loads [list $parity flop [$inst getName]]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend loads [list $parity block [$inst getName] $pin]
      } elseif {[regexp {_(buf|inv|dlygate)} [$master getName] -> kind]} {
        set next [expr {$kind eq "inv" ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return $loads
}

# Follows scan_in[index] to a scan output. Returns {end flops crossings inversions}.
proc ::floorplan_check::trace_chain {block index limit} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    return [list "no port scan_in\[$index\]" 0 {} 0]
  }
  set net [$port getNet]
  set flops 0
  set crossings {}
  set inversions 0
  for {set step 0} {$step <= $limit} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return [list "[llength $loads] scan loads after $flops flip-flops" $flops $crossings $inversions]
    }
    lassign [lindex $loads 0] parity kind name pin
    set inversions [expr {($inversions + $parity) % 2}]
    switch $kind {
      port {
        return [list $name $flops $crossings $inversions]
      }
      flop {
        incr flops
        set net [[[$block findInst $name] findITerm Q] getNet]
      }
      block {
        lappend crossings "$name/$pin"
        set out_pin [string map {scan_in scan_out} $pin]
        set iterm [[$block findInst $name] findITerm $out_pin]
        if {$iterm eq "NULL"} {
          return [list "no pin $name/$out_pin" $flops $crossings $inversions]
        }
        set net [$iterm getNet]
      }
    }
  }
  return [list "no end after $limit steps" $flops $crossings $inversions]
}

proc ::floorplan_check::reported_lengths {} {
  set lengths [dict create]
  if {![info exists ::env(CHAIN_REPORTS)]} {
    return $lengths
  }
  foreach report $::env(CHAIN_REPORTS) {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*(\d+)\s+(\d+)\s} $line -> chain length]} {
        dict set lengths $chain $length
      }
    }
    close $channel
  }
  return $lengths
}

proc ::floorplan_check::check_chains {block chains} {
  set scan 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      incr scan
    } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
      lappend plain [$inst getName]
    }
  }
  result [expr {[llength $plain] == 0}] "scan swap" \
    "$scan scan flip-flops, [llength $plain] without scan [lrange $plain 0 2]"

  set lengths [reported_lengths]
  set total 0
  foreach index $chains {
    lassign [trace_chain $block $index [expr {$scan + 10}]] end flops crossings inversions
    incr total $flops
    set ok [expr {$end eq "scan_out\[$index\]"}]
    set detail "scan_in\[$index\] -> $flops flip-flops"
    if {[llength $crossings] > 0} {
      append detail " + $crossings"
    }
    append detail " -> $end"
    if {$inversions} {
      append detail ", inverting"
    }
    if {$ok && [llength $crossings] == 0 && $flops == 0} {
      set ok 0
    }
    if {[dict exists $lengths $index] && [llength $crossings] == 0} {
      set expected [dict get $lengths $index]
      append detail " (report $expected)"
      if {$flops != $expected} {
        set ok 0
      }
    }
    result $ok "chain $index" $detail
  }
  result [expr {$total == $scan}] "chain coverage" "$total of $scan scan flip-flops in chains"
}

# ============================================================================
# Routing layers
# ============================================================================

proc ::floorplan_check::check_layers {block def settings_top} {
  variable top_signal_layer
  set tech [[ord::get_db] getTech]
  set limit [[$tech findLayer $top_signal_layer] getRoutingLevel]

  set top [lindex [split $settings_top -] end]
  set layer [$tech findLayer $top]
  result [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $limit}] "signal layer setting" \
    "kit_signal_layers $settings_top"

  # Pins of the block's ports
  set high {}
  foreach bterm [signal_bterms $block] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_layer [$box getTechLayer]
        if {$pin_layer ne "NULL" && [$pin_layer getRoutingLevel] > $limit} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  result [expr {[llength $high] == 0}] "pin layers" \
    "[llength $high] signal pins above $top_signal_layer [lrange $high 0 3]"

  # Signal wires, read from the DEF's NETS section
  set channel [open $def]
  set in_nets 0
  set wires 0
  set high_wires 0
  set high_layers {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
      continue
    }
    if {[regexp {^END NETS} $line]} {
      set in_nets 0
      continue
    }
    if {!$in_nets} {
      continue
    }
    foreach {match name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
      incr wires
      set wire_layer [$tech findLayer $name]
      if {$wire_layer ne "NULL" && [$wire_layer getRoutingLevel] > $limit} {
        incr high_wires
        if {$name ni $high_layers} {
          lappend high_layers $name
        }
      }
    }
  }
  close $channel
  result [expr {$high_wires == 0}] "wire layers" \
    "$wires signal wire segments, $high_wires above $top_signal_layer $high_layers"
}

# ============================================================================
# Partition
# ============================================================================

proc ::floorplan_check::check_partition {block def} {
  variable utilization_target
  variable utilization_tolerance
  set die [box_um [$block getDieArea]]

  # Settings
  result [expr {abs($::floorplan_utilization - $utilization_target) < 1e-6}] "utilization setting" \
    "floorplan_utilization $::floorplan_utilization"
  result [expr {$::floorplan_pin_halo > 0 && $::floorplan_side_halo > 0}] "halo settings" \
    "pin side $::floorplan_pin_halo um, other sides $::floorplan_side_halo um"

  # Macros: rows, orientation and keep-outs
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::kit_macro_master} {
      lappend macros $inst
    }
  }
  result [expr {[llength $macros] == [llength $::floorplan_north_row] + [llength $::floorplan_south_row]}] \
    "macros" "[llength $macros] of $::kit_macro_master"
  # The core box read back from a DEF follows the rows, so the die splits the rows
  set core_middle [expr {([lindex $die 1] + [lindex $die 3]) / 2.0}]
  foreach {row orient tags} [list north R0 $::floorplan_north_row south MX $::floorplan_south_row] {
    foreach tag $tags {
      set found {}
      foreach inst $macros {
        if {[regexp "(^|/|\\.)${tag}(/|\\.)" [$inst getName]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        result 0 "macro $tag" "[llength $found] instances match"
        continue
      }
      set inst [lindex $found 0]
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set in_row [expr {$row eq "north" ? $y0 > $core_middle : $y1 < $core_middle}]
      result [expr {$in_row && [$inst getOrient] eq $orient && [$inst isFixed]}] "macro $tag" \
        "[$inst getOrient] [$inst getPlacementStatus] at ([format %.2f $x0], [format %.2f $y0]), $row row wants $orient"
    }
  }

  # Keep-outs: no row within the halos around a macro
  set rows {}
  set row_area 0.0
  foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    lappend rows $box
    lassign $box x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set intrusions 0
  set epsilon 0.005
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    set kx0 [expr {$mx0 - $::floorplan_side_halo + $epsilon}]
    set kx1 [expr {$mx1 + $::floorplan_side_halo - $epsilon}]
    set ky0 [expr {$my0 - $::floorplan_pin_halo + $epsilon}]
    set ky1 [expr {$my1 + $::floorplan_pin_halo - $epsilon}]
    foreach box $rows {
      lassign $box x0 y0 x1 y1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        incr intrusions
      }
    }
  }
  result [expr {$intrusions == 0 && [llength $rows] > 0}] "keep-outs" \
    "[llength $rows] rows, $intrusions inside a macro halo"

  # Standard-cell utilization of the rows, which the halos already exclude.
  # Every standard cell counts but fill, decap and antenna diodes; the share
  # of the design's own cells, without the buffers, delay cells and ties that
  # placement, repair and the tree add, is shown beside it.
  set design_area 0.0
  set added_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {fill|decap|antenna} $name]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {_(buf|dlygate|tie)} $name]} {
      set added_area [expr {$added_area + $area}]
    } else {
      set design_area [expr {$design_area + $area}]
    }
    incr cells
  }
  set utilization [expr {$row_area > 0 ? $design_area / $row_area : 0}]
  set with_added [expr {$row_area > 0 ? ($design_area + $added_area) / $row_area : 0}]
  # Before the clock tree, placement holds up to 5 points less, which the
  # tree and timing repair add (runs 003 and 004: 49.8% placed, 52.9% routed).
  set low [expr {$utilization_target - $utilization_tolerance}]
  if {[info exists ::env(BEFORE_TREE)] && $::env(BEFORE_TREE) eq "1"} {
    set low [expr {$low - 0.05}]
  }
  result [expr {$with_added >= $low && $with_added <= $utilization_target + $utilization_tolerance}] "utilization" \
    [format "%.1f%% of %.0f um2 of rows, target %.0f%% +- %.0f; %.1f%% without buffers and ties (%d cells)" \
       [expr {100 * $with_added}] $row_area [expr {100 * $utilization_target}] \
       [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}] $cells]

  # Pin sides: ADC and clock west and markers east at band height, the rest
  # south, east of the south macro row
  set band_y0 -1e9
  set band_y1 1e9
  set south_x1 -1e9
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y0 > $core_middle} {
      set band_y1 [expr {min($band_y1, $y0)}]
    } else {
      set band_y0 [expr {max($band_y0, $y1)}]
      set south_x1 [expr {max($south_x1, $x1)}]
    }
  }
  set wrong {}
  set count 0
  foreach bterm [signal_bterms $block] {
    set name [$bterm getName]
    set side [pin_side $bterm $die]
    set box [pin_box $bterm]
    if {[matches $name {ch_clk adc_i* adc_q*}]} {
      set want west
    } elseif {[matches $name {fe_marker fe_freq*}]} {
      set want east
    } else {
      set want south
    }
    set ok [expr {$side eq $want}]
    if {$ok && $want ne "south"} {
      set ok [expr {[lindex $box 1] >= $band_y0 && [lindex $box 3] <= $band_y1}]
    }
    if {$ok && $want eq "south"} {
      set ok [expr {[lindex $box 0] >= $south_x1}]
    }
    if {!$ok} {
      lappend wrong "$name ($side)"
    }
    incr count
  }
  result [expr {[llength $wrong] == 0}] "pin sides" \
    "$count pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

  check_layers $block $def $::kit_signal_layers
  check_chains $block {0 1}
}

# ============================================================================
# Top level
# ============================================================================

proc ::floorplan_check::check_top {block def} {
  variable channel_limit
  set die [box_um [$block getDieArea]]
  lassign $die dx0 dy0 dx1 dy1

  # Partitions
  set partitions [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::kit_macro_master} {
      dict set partitions [$inst getName] $inst
    }
  }
  result [expr {[dict size $partitions] == 4}] "partitions" "[dict size $partitions] of $::kit_macro_master"
  foreach name [lsort [dict keys $partitions]] {
    set inst [dict get $partitions $name]
    result [expr {[$inst getOrient] eq "R0" && [$inst isFixed]}] "orientation $name" \
      "[$inst getOrient] [$inst getPlacementStatus]"
  }

  # Plain channels between neighbouring partitions
  set names [lsort [dict keys $partitions]]
  set widest 0.0
  set pairs {}
  foreach a $names {
    foreach b $names {
      if {[string compare $a $b] >= 0} {
        continue
      }
      lassign [box_um [[dict get $partitions $a] getBBox]] ax0 ay0 ax1 ay1
      lassign [box_um [[dict get $partitions $b] getBBox]] bx0 by0 bx1 by1
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x < 0 && $gap_y < 0} {
        result 0 "overlap" "$a and $b overlap"
        continue
      }
      if {$gap_x >= 0 && $gap_y >= 0} {
        continue
      }
      # Only facing neighbours form a channel: nothing may lie between them
      if {$gap_y >= 0} {
        set between [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } else {
        set between [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      }
      lassign $between gx0 gy0 gx1 gy1
      set blocked 0
      foreach other $names {
        if {$other eq $a || $other eq $b} {
          continue
        }
        lassign [box_um [[dict get $partitions $other] getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 < $gx1 && $ox1 > $gx0 && $oy0 < $gy1 && $oy1 > $gy0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set gap [expr {max($gap_x, $gap_y)}]
      lappend pairs "$a/$b [format %.2f $gap]"
      set widest [expr {max($widest, $gap)}]
    }
  }
  result [expr {[llength $pairs] > 0 && $widest <= $channel_limit + 1e-6}] "partition channels" \
    "widest [format %.2f $widest] um (limit $channel_limit): $pairs"

  # Notch: a placement blockage and wire obstructions in the die's northeast corner
  set notch ""
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {abs($x1 - $dx1) < 0.01 && abs($y1 - $dy1) < 0.01} {
      set notch [list $x0 $y0 $x1 $y1]
    }
  }
  set covered {}
  if {$notch ne ""} {
    foreach obstruction [$block getObstructions] {
      lassign [box_um [$obstruction getBBox]] x0 y0 x1 y1
      if {abs($x0 - [lindex $notch 0]) < 0.01 && abs($y0 - [lindex $notch 1]) < 0.01} {
        lappend covered [[$obstruction getBBox] getTechLayer]
      }
    }
  }
  set tech [[ord::get_db] getTech]
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch -exact $covered $layer] < 0} {
      lappend missing [$layer getName]
    }
  }
  result [expr {$notch ne "" && [llength $missing] == 0}] "notch keep-out" \
    "placement blockage $notch, routing layers without obstruction: $missing"

  # Pins: ADC and clock west in channel order, fe on the notch edges, the rest south.
  # A pin on the notch lies outside it, within pin_reach of its edge.
  set pin_reach 1.0
  set wrong {}
  set channel_y {}
  foreach k {0 1 2 3} {
    set ys {}
    foreach bterm [signal_bterms $block] {
      set name [$bterm getName]
      if {![matches $name [list ch_clk$k "adc${k}_*"]]} {
        continue
      }
      set side [pin_side $bterm $die]
      set box [pin_box $bterm]
      if {$side ne "west"} {
        lappend wrong "$name ($side)"
        continue
      }
      lappend ys [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    }
    if {[llength $ys] == 0} {
      lappend wrong "channel $k has no west pins"
      continue
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    lappend channel_y [list $k $low $high]
  }

  # Arm and corner partitions, found by position: the arm is the west column,
  # from north to south, and the corner partition stands east of it.
  set west_x [tcl::mathfunc::min {*}[lmap name [dict keys $partitions] {
    lindex [box_um [[dict get $partitions $name] getBBox]] 0
  }]]
  set arm {}
  set corner {}
  foreach name [dict keys $partitions] {
    lassign [box_um [[dict get $partitions $name] getBBox]] x0 y0
    if {abs($x0 - $west_x) < 0.01} {
      lappend arm [list $name $y0]
    } else {
      lappend corner $name
    }
  }
  set arm [lmap entry [lsort -real -decreasing -index 1 $arm] { lindex $entry 0 }]
  result [expr {[llength $arm] == 3 && [llength $corner] == 1}] "arm and corner" \
    "arm from north [join $arm {, }], corner [join $corner {, }]"

  # Arm channels beside their partitions, the corner channel level with
  # the channel between the arm's two southern partitions
  set spans [dict create]
  foreach entry $channel_y { dict set spans [lindex $entry 0] [lrange $entry 1 2] }
  foreach k [dict keys $spans] {
    lassign [dict get $spans $k] low high
    if {"u_channel$k" in $arm} {
      lassign [box_um [[dict get $partitions u_channel$k] getBBox]] x0 y0 x1 y1
      if {$low < $y0 || $high > $y1} {
        lappend wrong "channel $k pins at y [format %.0f-%.0f $low $high] beside u_channel$k [format %.0f-%.0f $y0 $y1]"
      }
    } elseif {"u_channel$k" in $corner && [llength $arm] == 3} {
      set gap_low  [lindex [box_um [[dict get $partitions [lindex $arm 2]] getBBox]] 3]
      set gap_high [lindex [box_um [[dict get $partitions [lindex $arm 1]] getBBox]] 1]
      set middle [expr {($gap_low + $gap_high) / 2.0}]
      if {$low > $middle || $high < $middle} {
        lappend wrong "channel $k pins at y [format %.0f-%.0f $low $high] not level with the channel at y [format %.0f $middle]"
      }
    } else {
      lappend wrong "channel $k has no partition u_channel$k"
    }
  }

  # Channel order on the west edge: 0 to 3 from north to south
  for {set k 1} {$k < 4} {incr k} {
    set a [expr {$k - 1}]
    if {![dict exists $spans $a] || ![dict exists $spans $k]} continue
    if {[lindex [dict get $spans $k] 1] >= [lindex [dict get $spans $a] 0]} {
      lappend wrong "channel $k pins not south of channel $a"
    }
  }
  foreach bterm [signal_bterms $block] {
    set name [$bterm getName]
    if {[matches $name {ch_clk? adc*}]} {
      continue
    }
    set box [pin_box $bterm]
    if {[matches $name {fe*}]} {
      if {$notch eq "" || $box eq ""} {
        lappend wrong "$name (no notch or pin)"
        continue
      }
      lassign $notch nx0 ny0
      lassign $box x0 y0 x1 y1
      set on_west [expr {$x1 <= $nx0 + 0.01 && $nx0 - $x1 <= $pin_reach && $y0 >= $ny0 - 0.01}]
      set on_south [expr {$y1 <= $ny0 + 0.01 && $ny0 - $y1 <= $pin_reach && $x0 >= $nx0 - 0.01}]
      if {!$on_west && !$on_south} {
        lappend wrong "$name (not on the notch)"
      }
      continue
    }
    set side [pin_side $bterm $die]
    if {$side ne "south"} {
      lappend wrong "$name ($side)"
    }
  }
  result [expr {[llength $wrong] == 0}] "pin sides" "[llength $wrong] misplaced [lrange $wrong 0 4]"

  check_layers $block $def $::kit_signal_layers
  check_chains $block {0 1 2 3 4 5 6 7 8 9 10 11 12}
}

# ============================================================================
# Main
# ============================================================================

set def      [::floorplan_check::require DEF]
set settings [::floorplan_check::require SETTINGS]
foreach lef [::floorplan_check::require LEFS] {
  read_lef $lef
}
read_def $def
source $settings

set block [[[ord::get_db] getChip] getBlock]
set design [$block getName]
puts "check_floorplan: $design from $def"
switch $design {
  demod_channel { ::floorplan_check::check_partition $block $def }
  pendant_demod { ::floorplan_check::check_top $block $def }
  default {
    puts "check_floorplan: FAIL no targets for $design"
    exit 1
  }
}

if {$::floorplan_check::problems > 0} {
  puts "check_floorplan: FAIL $::floorplan_check::problems problems"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
