# ============================================================================
# check_handoff_sdc.tcl : hand-off SDC read back against sign-off slack
# ============================================================================

namespace eval ::handoff_sdc {
  variable tolerance 0.001
  variable time_limit 1800
  variable levels {demod_channel pendant_demod}
  variable corners {
    slow {name slow_1p08V_125C cells sg13g2_stdcell_slow_1p08V_125C macro RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C check setup}
    fast {name fast_1p32V_m40C cells sg13g2_stdcell_fast_1p32V_m40C macro RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C check hold}
  }
  # Setup is judged at the slow corner and hold at the fast one
  variable sessions {
    demod_channel func  slow
    demod_channel func  fast
    demod_channel shift slow
    demod_channel shift fast
    pendant_demod func  slow
    pendant_demod func  fast
    pendant_demod shift slow
    pendant_demod shift fast
  }
}

proc ::handoff_sdc::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ::handoff_sdc::need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "check_handoff_sdc: missing input $path"
  }
  return $path
}

# HANDOFF_SDC_SESSIONS narrows the run to some sessions, as triples of level,
# mode and corner (the failing-input target runs one only)
set ::handoff_sdc::sessions [::handoff_sdc::setting HANDOFF_SDC_SESSIONS $::handoff_sdc::sessions]
foreach {level mode corner} $::handoff_sdc::sessions {
  if {$level ni $::handoff_sdc::levels || $mode ni {func shift} || ![dict exists $::handoff_sdc::corners $corner]} {
    puts "check_handoff_sdc: FAIL unknown session '$level $mode $corner'"
    exit 1
  }
}

# ============================================================================
# One session: a level and mode at a corner
# ============================================================================

proc ::handoff_sdc::session {level mode corner out} {
  variable corners
  set root [file normalize [file join [file dirname [info script]] ..]]
  set handoff [setting HANDOFF_DIR $root/build/handoff]
  set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
  set views [dict get $corners $corner]
  set corner_name [dict get $views name]
  set here $handoff/$level
  set partition $handoff/demod_channel

  # Kit views, and the partition by its hand-off views at the top
  read_lef [need_file [setting TECH_LEF $platform/lef/sg13g2_tech.lef]]
  read_lef [need_file [setting CELL_LEF $platform/lef/sg13g2_stdcell.lef]]
  read_liberty [need_file $platform/lib/[dict get $views cells].lib]
  if {$level eq "pendant_demod"} {
    read_lef [need_file $partition/demod_channel.lef]
    read_liberty [need_file $partition/demod_channel.$corner_name.lib]
  } else {
    read_lef [need_file $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef]
    read_liberty [need_file $platform/lib/[dict get $views macro].lib]
  }

  # Netlist, constraints and parasitics from the hand-off alone
  read_verilog [need_file $here/$level.v]
  link_design $level
  read_sdc [need_file $here/$level.$mode.$corner_name.sdc]
  read_spef [need_file $here/$level.$corner_name.spef]

  # Recovery, removal and clock gating checks count, as at sign-off
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set_operating_conditions -analysis_type on_chip_variation

  set results [open $out/$level.$mode.$corner.tsv w]
  set check [dict get $views check]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  puts $results "$check\t[format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
  report_checks -path_delay $side -group_path_count 5 -digits 4 > $out/$level.$mode.$corner.$check.rpt

  # Unconstrained endpoints
  # check_setup also lists an endpoint that only an input without a clock
  # reaches, though set_max_delay bounds it (the partitions' rst_n in shift
  # mode). Each listed endpoint is looked up: one whose worst path is such a
  # bound is reported as bounded, any other counts as unconstrained.
  set report $out/$level.$mode.$corner.unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $report
  set in [open $report]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  set count -1
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} continue
    if {$count < 0 || [llength [set pins [get_pins -quiet $line]]] + [llength [set ports [get_ports -quiet $line]]] != 1} {
      puts $results "unparsed\t$line"
      continue
    }
    set ends [find_timing_paths -to [concat $pins $ports] -path_delay max]
    set bound ""
    foreach end $ends {
      if {[$end is_path_delay] && ![$end is_unconstrained]} {
        set bound [format %.6f [sta::time_sta_ui [$end slack]]]
      }
    }
    if {$bound ne ""} {
      puts $results "bounded\t$line\t$bound"
    } else {
      puts $results "unconstrained\t$line"
    }
  }
  if {$count < 0} {
    set count 0
  }
  puts $results "listed\t$count"
  puts $results "end"
  close $results
}

# ============================================================================
# Judgement
# ============================================================================

proc ::handoff_sdc::signoff_figure {level key} {
  set root [file normalize [file join [file dirname [info script]] ..]]
  set signoff [setting SIGNOFF_DIR $root/build/signoff]
  set dir [dict get [dict create demod_channel [setting CHANNEL_SIGNOFF_DIR $signoff/demod_channel] \
                                 pendant_demod [setting TOP_SIGNOFF_DIR $signoff/pendant_demod]] $level]
  set report $dir/report.json
  if {![file readable $report]} {
    error "no sign-off report $report"
  }
  package require json
  set channel [open $report]
  set figures [dict get [::json::json2dict [read $channel]] figures]
  close $channel
  if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
    error "no figure $key in $report"
  }
  return [dict get $figures $key]
}

proc ::handoff_sdc::judge {out failed} {
  variable sessions
  variable corners
  variable tolerance
  set problems [llength $failed]
  puts [format "%-14s %-5s %-5s %-6s %10s %10s %8s %6s %6s" level mode corner check slack signoff diff_ps unfound uncon]
  foreach {level mode corner} $sessions {
    set name "$level $mode $corner"
    set check [dict get $corners $corner check]
    set corner_name [dict get $corners $corner name]

    # Objects that the constraints name and the netlist lacks
    set log $out/$level.$mode.$corner.log
    set unfound 0
    if {[file readable $log]} {
      set channel [open $log]
      foreach line [split [read $channel] "\n"] {
        if {[regexp -nocase {(STA|ORD|ODB)-[0-9]+.*not found} $line] || [regexp -nocase {^warning:.*not found} $line]} {
          puts "FAIL $name: $line"
          incr unfound
        }
      }
      close $channel
    } else {
      puts "FAIL $name: no log"
      incr problems
      continue
    }

    set file $out/$level.$mode.$corner.tsv
    if {![file readable $file]} {
      puts "FAIL $name: no results, see $log"
      incr problems
      continue
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set values [dict create]
    set uncon 0
    set bounded 0
    foreach line $lines {
      set fields [split $line "\t"]
      switch [lindex $fields 0] {
        setup - hold - listed - end {
          dict set values [lindex $fields 0] [lindex $fields 1]
        }
        unconstrained {
          puts "FAIL $name: unconstrained endpoint [lindex $fields 1]"
          incr uncon
        }
        bounded {
          puts "     $name: [lindex $fields 1] is bounded by set_max_delay alone, slack [lindex $fields 2]"
          incr bounded
        }
        default {
          puts "FAIL $name: unparsed line '$line'"
          incr problems
        }
      }
    }
    if {![dict exists $values end] || ![dict exists $values $check] || ![dict exists $values listed]} {
      puts "FAIL $name: results end early"
      incr problems
      continue
    }
    if {[dict get $values listed] != $uncon + $bounded} {
      puts "FAIL $name: check_setup lists [dict get $values listed] endpoints, $uncon + $bounded read"
      incr problems
      continue
    }

    set slack [dict get $values $check]
    if {[catch {signoff_figure $level ${check}_slack_${mode}_${corner_name}_ns} reference]} {
      puts "FAIL $name: $reference"
      incr problems
      continue
    }
    if {![string is double -strict $slack]} {
      puts "FAIL $name: slack '$slack' is no number"
      incr problems
      continue
    }
    set diff [expr {$slack - $reference}]
    set verdict ""
    if {abs($diff) > $tolerance || $unfound > 0 || $uncon > 0} {
      set verdict "  FAIL"
      incr problems
    }
    puts [format "%-14s %-5s %-5s %-6s %10.6f %10.6f %8.2f %6d %6d%s" $level $mode $corner $check \
            $slack $reference [expr {$diff * 1000}] $unfound $uncon $verdict]
  }
  return $problems
}

# ============================================================================
# Driver: one child session per level, mode and corner, then the judgement
# ============================================================================

proc ::handoff_sdc::drive {} {
  variable sessions
  variable time_limit
  set root [file normalize [file join [file dirname [info script]] ..]]
  set out [file normalize [setting HANDOFF_SDC_DIR $root/build/scan_checks/handoff_sdc]]
  file delete -force $out
  file mkdir $out
  set script [file normalize [info script]]
  set interpreter [info nameofexecutable]
  set threads [setting HANDOFF_SDC_THREADS 4]

  set failed {}
  foreach {level mode corner} $sessions {
    set ::env(HANDOFF_SDC_SESSION) "$level $mode $corner $out"
    puts "check_handoff_sdc: $level $mode at $corner"
    if {[catch {exec timeout $time_limit $interpreter -no_init -no_splash -threads $threads -exit $script \
                  > $out/$level.$mode.$corner.log 2>@1} message]} {
      puts "FAIL $level $mode $corner: the session failed or timed out, see $out/$level.$mode.$corner.log"
      lappend failed "$level $mode $corner"
    }
  }
  unset ::env(HANDOFF_SDC_SESSION)

  set problems [judge $out $failed]
  puts "limits: slack within [expr {$::handoff_sdc::tolerance * 1000}] ps of sign-off, no unfound object, no unconstrained endpoint"
  if {$problems > 0} {
    puts "check_handoff_sdc: FAIL $problems problems"
    exit 1
  }
  puts "check_handoff_sdc: PASS"
  exit 0
}

if {[info exists ::env(HANDOFF_SDC_SESSION)]} {
  lassign $::env(HANDOFF_SDC_SESSION) level mode corner out
  if {[catch {::handoff_sdc::session $level $mode $corner $out} message]} {
    puts "check_handoff_sdc: $message"
    exit 1
  }
  exit 0
}
::handoff_sdc::drive
