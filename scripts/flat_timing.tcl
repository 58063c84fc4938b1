# ============================================================================
# flat_timing.tcl : timing, insertion and skew across the hierarchy
# ============================================================================

namespace eval ::flat_timing {
  variable insertion_limit 5.1
  variable skew_limit      0.7
  variable partitions      {u_channel0 u_channel1 u_channel2 u_channel3}
  variable corners {
    slow {spef slow_1p08V_125C cells sg13g2_stdcell_slow_1p08V_125C macro RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C}
    fast {spef fast_1p32V_m40C cells sg13g2_stdcell_fast_1p32V_m40C macro RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C}
  }
  # Each session holds one corner, so generated latencies never mix corners
  variable sessions {
    func  slow
    func  fast
    shift slow
    shift fast
  }
  variable domains {
    func  {ch_clk0 ch_clk1 ch_clk2 ch_clk3 fab_clk}
    shift {scan_clk}
  }
}

proc ::flat_timing::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# FLAT_TIMING_SESSIONS narrows the run to some of the sessions above, as
# pairs of mode and corner (the failing-input target runs "func slow" only)
set ::flat_timing::sessions [::flat_timing::setting FLAT_TIMING_SESSIONS $::flat_timing::sessions]
foreach {mode corner} $::flat_timing::sessions {
  if {![dict exists $::flat_timing::domains $mode] || ![dict exists $::flat_timing::corners $corner]} {
    puts "flat_timing: FAIL unknown session '$mode $corner'"
    exit 1
  }
}

proc ::flat_timing::need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "flat_timing: missing input $path"
  }
  return $path
}

# Leaf pins inside a partition on the nets of its pins that match patterns
proc ::flat_timing::boundary_pins {patterns} {
  variable boundary
  set pins {}
  foreach pattern $patterns {
    set names [dict keys $boundary $pattern]
    if {[llength $names] == 0} {
      error "flat_timing: no partition pin matches $pattern"
    }
    foreach name $names {
      set partition [lindex [split $name /] 0]
      set inside {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [dict get $boundary $name]]] {
        if {[string match $partition/* [get_full_name $pin]]} {
          lappend inside $pin
        }
      }
      if {[llength $inside] == 0} {
        error "flat_timing: no leaf pin inside $partition on the net of $name"
      }
      lappend pins {*}$inside
    }
  }
  return $pins
}

# ============================================================================
# One session: a mode at a corner
# ============================================================================

proc ::flat_timing::session {mode corner out} {
  variable corners
  variable partitions
  set root [file normalize [file join [file dirname [info script]] ..]]
  set signoff [setting SIGNOFF_DIR $root/build/signoff]
  set top_out [setting TOP_SIGNOFF_DIR $signoff/pendant_demod]
  set channel_out [setting CHANNEL_SIGNOFF_DIR $signoff/demod_channel]
  set libs [setting LIB_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 lib]]
  set views [dict get $corners $corner]
  set spef [dict get $views spef].spef

  # OpenROAD builds its database from the netlist and needs the LEFs; sta does not
  if {[info commands ::ord::get_db] ne ""} {
    set lefs [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 lef]
    read_lef [need_file [setting TECH_LEF $lefs/sg13g2_tech.lef]]
    read_lef [need_file [setting CELL_LEF $lefs/sg13g2_stdcell.lef]]
    foreach lef [setting MACRO_LEFS $lefs/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef] {
      read_lef [need_file $lef]
    }
  }

  # Libraries, netlists and parasitics of both levels
  read_liberty [need_file $libs/[dict get $views cells].lib]
  read_liberty [need_file $libs/[dict get $views macro].lib]
  read_verilog [need_file $channel_out/layout/final.v]
  read_verilog [need_file $top_out/layout/final.v]
  # Linked flat with one stitched SPEF: a net that crosses into a partition
  # takes no parasitics from two SPEFs read per level, and flat it is one net.
  link_design pendant_demod
  exec python3 $root/scripts/stitch_spef.py [need_file $top_out/parasitics/$spef] \
    [need_file $channel_out/parasitics/$spef] $out/$mode.$corner.spef $out/$mode.$corner.pins \
    {*}$partitions >@ stdout 2>@ stderr
  read_spef [need_file $out/$mode.$corner.spef]
  variable boundary [dict create]
  set pins_file [open [need_file $out/$mode.$corner.pins]]
  foreach line [split [string trim [read $pins_file]] "\n"] {
    if {[llength $line] != 2} {
      error "flat_timing: unparsed line '$line' in $out/$mode.$corner.pins"
    }
    dict set boundary {*}$line
  }
  close $pins_file

  # Drivers without parasitics, of which only those with no load may remain
  report_parasitic_annotation -report_unannotated > $out/$mode.$corner.annotation.rpt
  set annotation [open $out/$mode.$corner.annotation.rpt]
  set section ""
  set loaded 0
  set partial 0
  foreach line [split [read $annotation] "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
      set section [expr {$partially eq "" ? "unannotated" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq ""} {
      error "flat_timing: unparsed line '$line' in $out/$mode.$corner.annotation.rpt"
    }
    if {$section eq "partial"} {
      incr partial
      continue
    }
    # A port's net carries the port's name
    if {[llength [get_pins -quiet $name]] == 1} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      error "flat_timing: unannotated driver $name not found"
    }
    if {[llength $net] == 0} continue
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
      puts "flat_timing: driver $name has loads but no parasitics"
      incr loaded
    }
  }
  close $annotation

  # Constraints of the mode, with the tree built
  set ::clock_tree_built 1
  read_sdc [need_file $root/constraints/pendant_demod_$mode.sdc]

  # An ECO's own constraint files (ECO_SDC_FUNC, ECO_SDC_SHIFT) follow
  foreach extra [setting ECO_SDC_[string toupper $mode] ""] {
    read_sdc [need_file $root/$extra]
  }
  set_propagated_clock [all_clocks]

  # Exceptions that end on a partition's pins end on leaf pins where the top
  # reads the partition as a block, but flat those pins do not exist and the
  # exception is dropped, so each such exception of the mode's constraints is
  # applied again through the partition's leaf pins on the same net.
  set through 0
  set sdc [open $root/constraints/pendant_demod_$mode.sdc]
  foreach line [split [read $sdc] "\n"] {
    if {![regexp {get_pins \{u_channel} $line]} continue
    if {![regexp -- {^\s*((?:set_max_delay|set_false_path|set_multicycle_path)\s.*)-to \[get_pins \{(u_channel[^\}]*)\}\](.*)$} \
            $line -> head patterns tail]} {
      error "flat_timing: no flat form for '$line'"
    }
    set pins [boundary_pins $patterns]
    eval $head [list -through $pins] $tail
    puts "flat_timing: applied through [llength $pins] partition leaf pins: $line"
    incr through
  }
  close $sdc

  set results [open $out/$mode.$corner.tsv w]
  puts $results "through\t$through"
  puts $results "unannotated\t$loaded\t$partial"

  # Slack
  puts $results "hold\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  report_checks -path_delay min -group_path_count 5 -digits 3 > $out/$mode.$corner.hold.rpt
  if {$corner eq "slow"} {
    puts $results "setup\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    report_checks -path_delay max -group_path_count 5 -digits 3 > $out/$mode.$corner.setup.rpt
  }

  # Channel reset release
  # The partitions take rst_n as an asynchronous input, bounded but without a
  # hold check, although the top's synchronizer releases it in step with
  # ch_clk. The same-clock path from that synchronizer through each
  # partition's rst_n pin to its regional reset flops is timed here instead:
  # those flops take it on their asynchronous clear, so the setup and hold
  # checks found are recovery and removal.
  if {$mode eq "func"} {
    set reset_report [open $out/$mode.$corner.reset.rpt w]
    close $reset_report
    foreach partition $partitions {
      set pin [boundary_pins $partition/rst_n]
      set line "reset\t$partition"
      foreach {check delay} {setup max hold min} {
        if {$check eq "setup" && $corner ne "slow"} {
          append line "\t-"
          continue
        }
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
          append line "\tnone"
          continue
        }
        append line "\t[format %.3f [get_property [lindex $paths 0] slack]]"
        report_checks -through $pin -path_delay $delay -digits 3 >> $out/$mode.$corner.reset.rpt
      }
      puts $results $line
    }
  }

  # Clock arrival at every flip-flop and macro clock pin
  set pins [concat [all_registers -edge_triggered -clock_pins] [get_pins -hierarchical */A_CLK]]
  set unclocked 0
  array set latest {}
  array set earliest {}
  array set count {}
  array set latest_pin {}
  array set earliest_pin {}
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      incr unclocked
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock $clocks {
      set name [get_property $clock name]
      if {![info exists count($name)]} {
        set count($name) 0
        set latest($name) -1e30
        set earliest($name) 1e30
      }
      incr count($name)
      if {$arrival > $latest($name)} {
        set latest($name) $arrival
        set latest_pin($name) [get_full_name $pin]
      }
      if {$arrival < $earliest($name)} {
        set earliest($name) $arrival
        set earliest_pin($name) [get_full_name $pin]
      }
    }
  }
  puts $results "clock_pins\t[llength $pins]"
  puts $results "unclocked\t$unclocked"
  foreach name [lsort [array names count]] {
    puts $results [format "domain\t%s\t%d\t%.3f\t%.3f\t%s\t%s" $name $count($name) \
                     $earliest($name) $latest($name) $earliest_pin($name) $latest_pin($name)]
  }
  report_clock_latency -digits 3 > $out/$mode.$corner.latency.rpt
  puts $results "end"
  close $results
}

# ============================================================================
# Driver: one child session per mode and corner, then the judgement
# ============================================================================

proc ::flat_timing::judge {out} {
  variable sessions
  variable domains
  variable insertion_limit
  variable skew_limit
  set problems 0
  puts [format "%-6s %-5s %-10s %9s %9s %9s %7s  %s" mode corner item slack insertion skew pins latest]
  foreach {mode corner} $sessions {
    set file $out/$mode.$corner.tsv
    if {![file readable $file]} {
      puts "FAIL $mode $corner: no results"
      incr problems
      continue
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set values [dict create]
    set found [dict create]
    set resets [dict create]
    foreach line $lines {
      set fields [split $line "\t"]
      switch [lindex $fields 0] {
        setup - hold - clock_pins - unclocked - end - through {
          dict set values [lindex $fields 0] [lindex $fields 1]
        }
        unannotated {
          dict set values unannotated [lrange $fields 1 end]
        }
        domain {
          dict set found [lindex $fields 1] [lrange $fields 2 end]
        }
        reset {
          dict set resets [lindex $fields 1] [lrange $fields 2 end]
        }
        default {
          puts "FAIL $mode $corner: unparsed line '$line'"
          incr problems
        }
      }
    }
    if {![dict exists $values end]} {
      puts "FAIL $mode $corner: results end early"
      incr problems
      continue
    }

    set checks {hold}
    if {$corner eq "slow"} {
      lappend checks setup
    }
    foreach check $checks {
      if {![dict exists $values $check]} {
        puts "FAIL $mode $corner: no $check section"
        incr problems
        continue
      }
      set slack [dict get $values $check]
      set verdict [expr {$slack >= 0 ? "" : "  FAIL"}]
      puts [format "%-6s %-5s %-10s %9.3f %9s %9s %7s%s" $mode $corner $check $slack "" "" "" $verdict]
      if {$slack < 0} {
        incr problems
      }
    }
    # Reset release through every partition's rst_n pin, in func
    if {$mode eq "func"} {
      foreach partition $::flat_timing::partitions {
        if {![dict exists $resets $partition]} {
          puts "FAIL $mode $corner: no reset path result for $partition"
          incr problems
          continue
        }
        lassign [dict get $resets $partition] setup hold
        foreach check {setup hold} slack [list $setup $hold] {
          if {$slack eq "-"} continue
          if {![string is double -strict $slack]} {
            puts "FAIL $mode $corner: reset $check through $partition/rst_n: no path ($slack)"
            incr problems
            continue
          }
          set verdict [expr {$slack >= 0 ? "" : "  FAIL"}]
          set item [dict get {setup recovery hold removal} $check]
          puts [format "%-6s %-5s %-10s %9.3f %9s %9s %7s  %s%s" $mode $corner $item $slack "" "" "" \
                  $partition/rst_n $verdict]
          if {$slack < 0} {
            incr problems
          }
        }
      }
    }

    if {![dict exists $values unannotated]} {
      puts "FAIL $mode $corner: no parasitic annotation result"
      incr problems
    } else {
      lassign [dict get $values unannotated] loaded partial
      if {$loaded != 0 || $partial != 0} {
        puts "FAIL $mode $corner: $loaded loaded drivers without parasitics, $partial partially annotated"
        incr problems
      }
    }

    if {[dict get $values unclocked] != 0} {
      puts "FAIL $mode $corner: [dict get $values unclocked] register or macro clock pins without a clock"
      incr problems
    }

    # Insertion and skew are held at the slow corner and shown at the fast one
    foreach domain [dict get $domains $mode] {
      if {![dict exists $found $domain]} {
        puts "FAIL $mode $corner: no clock pins in domain $domain"
        incr problems
        continue
      }
      lassign [dict get $found $domain] pins earliest latest earliest_pin latest_pin
      set skew [expr {$latest - $earliest}]
      set verdict ""
      if {$corner eq "slow" && ($latest > $insertion_limit || $skew > $skew_limit)} {
        set verdict "  FAIL"
        incr problems
      }
      puts [format "%-6s %-5s %-10s %9s %9.3f %9.3f %7d  %s%s" $mode $corner $domain "" \
              $latest $skew $pins $latest_pin $verdict]
    }
    foreach domain [dict keys $found] {
      if {$domain ni [dict get $domains $mode]} {
        puts "FAIL $mode $corner: clock $domain reaches registers"
        incr problems
      }
    }
  }
  return $problems
}

proc ::flat_timing::drive {} {
  variable sessions
  set root [file normalize [file join [file dirname [info script]] ..]]
  set out [file normalize [setting FLAT_TIMING_DIR $root/build/scan_checks/flat_timing]]
  file delete -force $out
  file mkdir $out
  set script [file normalize [info script]]
  set interpreter [info nameofexecutable]
  set threads [setting FLAT_TIMING_THREADS 2]

  foreach {mode corner} $sessions {
    set ::env(FLAT_TIMING_SESSION) "$mode $corner $out"
    puts "flat_timing: $mode at $corner"
    if {[catch {exec $interpreter -no_init -no_splash -threads $threads -exit $script \
                  > $out/$mode.$corner.log 2>@1} message]} {
      puts "flat_timing: the $mode $corner session failed, see $out/$mode.$corner.log"
    }
  }
  unset ::env(FLAT_TIMING_SESSION)

  set problems [judge $out]
  puts "limits: insertion $::flat_timing::insertion_limit ns, skew $::flat_timing::skew_limit ns per domain, at slow"
  if {$problems > 0} {
    puts "flat_timing: FAIL $problems problems"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

if {[info exists ::env(FLAT_TIMING_SESSION)]} {
  lassign $::env(FLAT_TIMING_SESSION) mode corner out
  if {[catch {::flat_timing::session $mode $corner $out} message]} {
    puts "flat_timing: $message"
    exit 1
  }
  exit 0
}
::flat_timing::drive
