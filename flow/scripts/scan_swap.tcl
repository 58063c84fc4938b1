# ============================================================================
# scan_swap.tcl : replace plain flip-flops by their scan twins
# ============================================================================

namespace eval ::scan_swap {

  # Plain flip-flop and its scan twin of the same drive
  variable twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  }

  # Sequential cells that keep their master
  variable kept {
    sg13g2_slgcp_1
    sg13g2_sdfrbp_1
    sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1
    sg13g2_sdfrbpq_2
  }

  proc fail {message} {
    error "scan_swap: $message"
  }

  proc run {} {
    variable twins
    variable kept

    set db    [ord::get_db]
    set chip  [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
      fail "no design is loaded"
    }
    set block [$chip getBlock]

    # Scan masters
    array set scan_master {}
    foreach {plain scan} $twins {
      set master [$db findMaster $scan]
      if {$master eq "NULL"} {
        fail "library cell $scan is not loaded"
      }
      foreach pin {D CLK RESET_B Q SCD SCE} {
        if {[$master findMTerm $pin] eq "NULL"} {
          fail "$scan has no pin $pin"
        }
      }
      set scan_master($plain) $master
    }

    # Scan enable
    set enable_port [$block findBTerm scan_en]
    if {$enable_port eq "NULL"} {
      fail "[$block getName] has no port scan_en"
    }
    set enable_net [$enable_port getNet]
    if {$enable_net eq "NULL"} {
      set enable_net [odb::dbNet_create $block scan_en]
      $enable_port connect $enable_net
    }

    # Swap
    set top_module [$block getTopModule]
    set counts [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$master getType] ne "CORE"} {
        continue
      }
      if {![info exists scan_master($name)]} {
        if {[$master isSequential] && [lsearch -exact $kept $name] < 0} {
          fail "[$inst getName] is a $name, which has no scan twin"
        }
        continue
      }
      set module [$inst getModule]
      if {$module ne "NULL" && $module ne $top_module} {
        fail "[$inst getName] lies in module [$module getName]; the database must be flat"
      }
      swap_instance $block $inst $scan_master($name) $enable_net
      dict incr counts $name
    }

    set total 0
    foreach name [lsort [dict keys $counts]] {
      puts [format "scan_swap: %7d %s" [dict get $counts $name] $name]
      incr total [dict get $counts $name]
    }
    if {$total == 0} {
      fail "no flip-flop of [$block getName] has a scan twin"
    }
    puts "scan_swap: $total flip-flops of [$block getName] replaced"
  }

  # dbInst swapMaster refuses a master with more pins, so the twin is a new
  # instance that takes over the name, the connections and the place.
  proc swap_instance {block inst master enable_net} {
    set name     [$inst getName]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set pins     {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }

    set twin [odb::dbInst_create $block $master "${name}__scan_twin"]
    if {$twin eq "NULL"} {
      fail "could not create the scan twin of $name"
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    $twin setOrient $orient
    $twin setLocation [lindex $location 0] [lindex $location 1]
    $twin setPlacementStatus $status

    # Shift data stays on the register's own output until the chains are stitched
    [$twin findITerm SCE] connect $enable_net
    set q_iterm [$twin findITerm Q]
    set q_net [$q_iterm getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "${name}__scan_q"]
      $q_iterm connect $q_net
    }
    [$twin findITerm SCD] connect $q_net
  }
}

::scan_swap::run
