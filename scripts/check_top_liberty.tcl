# ============================================================================
# check_top_liberty.tcl : top-level Liberty against flat timing
# ============================================================================
# Both sides are timed the same way, one port at a time: the port's input or
# output delay is 0 against its clock at the clock port, no clock
# uncertainty, no port driver (the views are written without one) and the
# SDC's output load. Then, for a period T and the worst path of the port
# into or out of a register of that clock:
#
#   input  setup  = T - setup slack   latest arrival before the clock edge
#   input  hold   = - hold slack      time the data must stay after the edge
#   output late   = T - setup slack   latest clock-to-output
#   output early  = hold slack        earliest clock-to-output
#
# The flat side reads both netlists and one SPEF stitched from the top's and
# each partition copy's, as flat_timing.tcl does, with the functional constraints as the views
# read them (derates kept, scan_en free, no drivers). The model side reads
# the top's Liberty alone under a wrapper, so that the timer looks its tables
# up at zero input and clock slew, as the flat side has at its ports, with
# propagated clocks and the hand-off SDC's derates, as a reader of the view
# times it.

namespace eval ::top_liberty {
  variable listed     40
  variable relative   0.02
  variable absolute   0.010
  variable time_limit 1800
  variable partitions {u_channel0 u_channel1 u_channel2 u_channel3}
  variable ports      {adc* fe*_marker fe*_freq* st_* ahb_h*}
  variable macro      RM_IHPSG13_1P_1024x64_c2_bm_bist
  variable corners {
    slow {name slow_1p08V_125C cells sg13g2_stdcell_slow_1p08V_125C macro slow_1p08V_125C}
    fast {name fast_1p32V_m40C cells sg13g2_stdcell_fast_1p32V_m40C macro fast_1p32V_m55C}
  }
  variable sessions {
    flat  slow
    model slow
    flat  fast
    model fast
  }
}

proc ::top_liberty::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# TOP_LIBERTY_CORNERS narrows the run to some corners (the failing-input
# target runs slow only)
set ::top_liberty::narrowed {}
foreach corner [::top_liberty::setting TOP_LIBERTY_CORNERS {slow fast}] {
  if {![dict exists $::top_liberty::corners $corner]} {
    puts "check_top_liberty: FAIL unknown corner '$corner'"
    exit 1
  }
  lappend ::top_liberty::narrowed flat $corner model $corner
}
set ::top_liberty::sessions $::top_liberty::narrowed

proc ::top_liberty::need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "check_top_liberty: missing input $path"
  }
  return $path
}

# The clock that each port is timed against in the functional constraints
proc ::top_liberty::port_clock {port} {
  if {[regexp {^(?:adc|fe)(\d)_} $port -> k]} {
    return ch_clk$k
  }
  return fab_clk
}

# ============================================================================
# One session: the flat layout or the model at a corner
# ============================================================================

proc ::top_liberty::load_flat {corner} {
  variable corners
  variable partitions
  variable macro
  set root [file normalize [file join [file dirname [info script]] ..]]
  set handoff [setting HANDOFF_DIR $root/build/handoff]
  set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
  set name [dict get $corners $corner name]

  read_lef [need_file $platform/lef/sg13g2_tech.lef]
  read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
  read_lef [need_file $platform/lef/$macro.lef]
  read_liberty [need_file $platform/lib/[dict get $corners $corner cells].lib]
  read_liberty [need_file $platform/lib/${macro}_[dict get $corners $corner macro].lib]
  read_verilog [need_file $handoff/demod_channel/demod_channel.v]
  read_verilog [need_file $handoff/pendant_demod/pendant_demod.v]
  # Linked flat with one stitched SPEF, as flat_timing.tcl reads the block:
  # nets that cross into a partition take no parasitics from two SPEFs
  link_design pendant_demod
  set out [file normalize [setting TOP_LIBERTY_DIR $root/build/scan_checks/top_liberty]]
  file mkdir $out
  exec python3 $root/scripts/stitch_spef.py [need_file $handoff/pendant_demod/pendant_demod.$name.spef] \
    [need_file $handoff/demod_channel/demod_channel.$name.spef] $out/flat.$corner.spef $out/flat.$corner.pins \
    {*}$partitions >@ stdout 2>@ stderr
  read_spef [need_file $out/flat.$corner.spef]

  # Functional constraints as the views read them
  set ::clock_tree_built 1
  set ::sdc_omit_drivers 1
  set ::flow_scan_free 1
  read_sdc [need_file [setting TOP_FUNC_SDC $root/constraints/pendant_demod_func.sdc]]
  set_propagated_clock [all_clocks]
}

# The wrapper has the netlist's ports, each joined to the model's pin
proc ::top_liberty::load_model {corner out} {
  variable corners
  set root [file normalize [file join [file dirname [info script]] ..]]
  set handoff [setting HANDOFF_DIR $root/build/handoff]
  set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
  set name [dict get $corners $corner name]

  set channel [open [need_file $handoff/pendant_demod/pendant_demod.v]]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range port]} {
      lappend declarations "  $direction $range$port;"
      lappend names $port
    } elseif {[regexp {^\s*(wire|sg13g2_|demod_channel|endmodule)} $line]} {
      break
    }
  }
  close $channel
  if {[llength $names] == 0} {
    error "check_top_liberty: no ports read from the netlist"
  }
  set wrapper [open $out/model.$corner.v w]
  puts $wrapper "module pendant_demod_model ([join $names {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  pendant_demod u_model ([join [lmap port $names {string cat .$port ($port)}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  read_lef [need_file $platform/lef/sg13g2_tech.lef]
  read_lef [need_file $handoff/pendant_demod/pendant_demod.lef]
  read_liberty [need_file $handoff/pendant_demod/pendant_demod.$name.lib]
  read_verilog $out/model.$corner.v
  link_design pendant_demod_model

  foreach clock [get_ports {ch_clk* fab_clk}] {
    create_clock -name [get_name $clock] -period 10.0 $clock
  }
  # Propagated, so that the timer adds the model's clock tree delay to its
  # checks and arcs, as the flat side adds the tree it reaches through
  set_propagated_clock [all_clocks]
  set_load 0.010 [all_outputs]

  # The model's delay arcs are written without derates, which the reader's
  # constraints apply: the global derates of the hand-off SDC are applied here.
  set derates 0
  set channel [open [need_file $handoff/pendant_demod/pendant_demod.func.$name.sdc]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)$} $line -> side value]} {
      set_timing_derate -$side $value
      incr derates
    }
  }
  close $channel
  if {$derates != 2} {
    error "check_top_liberty: expected an early and a late derate in the hand-off SDC, found $derates"
  }
}

proc ::top_liberty::session {side corner out} {
  variable ports
  if {$side eq "flat"} {
    load_flat $corner
  } else {
    load_model $corner $out
  }
  set_clock_uncertainty 0 [all_clocks]

  # Every port's delay first, so that the timer updates once
  set timed {}
  foreach port [lsort [lmap object [get_ports $ports] {get_full_name $object}]] {
    set object [get_ports $port]
    set clock [port_clock $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock -max $object
      set_input_delay 0 -clock $clock -min $object
    } else {
      set_output_delay 0 -clock $clock -max $object
      set_output_delay 0 -clock $clock -min $object
    }
    lappend timed [list $port $clock $direction]
  }

  set results [open $out/$side.$corner.tsv w]
  foreach item $timed {
    lassign $item port clock direction
    set object [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    set values {}
    foreach path_side {max min} {
      set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
      set ends [find_timing_paths $from_to $object -path_delay $path_side -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend values none
      } elseif {$direction eq "input"} {
        lappend values [format %.6f [expr {$path_side eq "max" ? $period - $worst : -$worst}]]
      } else {
        lappend values [format %.6f [expr {$path_side eq "max" ? $period - $worst : $worst}]]
      }
    }
    puts $results [join [list $direction $port $clock {*}$values] "\t"]
  }
  puts $results "end"
  close $results
}

# ============================================================================
# Judgement
# ============================================================================

proc ::top_liberty::read_results {file} {
  set found [dict create]
  if {![file readable $file]} {
    return [list $found "no results $file"]
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[lindex $lines end] ne "end"} {
    return [list $found "results in $file end early"]
  }
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || [lindex $fields 0] ni {input output}} {
      return [list $found "unparsed line '$line' in $file"]
    }
    foreach value [lrange $fields 3 4] {
      if {$value ne "none" && ![string is double -strict $value]} {
        return [list $found "unparsed line '$line' in $file"]
      }
    }
    dict set found [lindex $fields 1] [lrange $fields 0 end]
  }
  return [list $found ""]
}

proc ::top_liberty::judge {out failed} {
  variable sessions
  variable relative
  variable absolute
  variable listed
  set problems [llength $failed]
  puts [format "%-5s %-16s %-8s %-6s %9s %9s %8s" corner port clock arc flat liberty diff_ps]
  set corners_run {}
  foreach {side corner} $sessions {
    if {$corner ni $corners_run} {
      lappend corners_run $corner
    }
  }
  foreach corner $corners_run {
    lassign [read_results $out/flat.$corner.tsv] flat why_flat
    lassign [read_results $out/model.$corner.tsv] model why_model
    if {$why_flat ne "" || $why_model ne ""} {
      puts "FAIL $corner: [string trim "$why_flat $why_model"]"
      incr problems
      continue
    }
    if {[dict size $flat] == 0} {
      puts "FAIL $corner: no ports timed"
      incr problems
      continue
    }
    set compared 0
    set failures 0
    set groups [dict create]
    foreach port [lsort -dictionary [dict keys $flat]] {
      if {![dict exists $model $port]} {
        puts "FAIL $corner $port: not in the model"
        incr problems
        continue
      }
      lassign [dict get $flat $port] direction - clock flat_late flat_early
      lassign [dict get $model $port] - - - model_late model_early
      set arcs [expr {$direction eq "input" ? {setup hold} : {late early}}]
      regsub -all {\[\d+\]} $port {} group
      regsub -all {\d} $group {#} group
      foreach arc $arcs flat_value [list $flat_late $flat_early] model_value [list $model_late $model_early] {
        if {$flat_value eq "none" && $model_value eq "none"} continue
        if {$flat_value eq "none" || $model_value eq "none"} {
          puts "FAIL $corner $port $arc: flat $flat_value, Liberty $model_value"
          incr problems
          continue
        }
        incr compared
        set diff [expr {$model_value - $flat_value}]
        set limit [expr {max($absolute, $relative * abs($flat_value))}]
        set failed [expr {abs($diff) > $limit}]
        if {$failed} {
          incr problems
          incr failures
          if {$failures <= $listed || [info exists ::env(TOP_LIBERTY_VERBOSE)]} {
            puts [format "%-5s %-16s %-8s %-6s %9.4f %9.4f %8.1f  FAIL" $corner $port $clock $arc \
                    $flat_value $model_value [expr {$diff * 1000}]]
          }
        }
        set key "$group $arc"
        if {![dict exists $groups $key]} {
          dict set groups $key [list 0 0 $diff $diff]
        }
        lassign [dict get $groups $key] count bad low high
        dict set groups $key [list [incr count] [incr bad $failed] [expr {min($low, $diff)}] [expr {max($high, $diff)}]]
      }
    }
    if {$failures > $listed && ![info exists ::env(TOP_LIBERTY_VERBOSE)]} {
      puts "      ... [expr {$failures - $listed}] more failing arcs at $corner (TOP_LIBERTY_VERBOSE=1 lists all)"
    }
    puts [format "%-5s %-16s %-6s %5s %5s %9s %9s" corner group arc arcs fails min_ps max_ps]
    dict for {key value} $groups {
      lassign $key group arc
      lassign $value count bad low high
      puts [format "%-5s %-16s %-6s %5d %5d %9.1f %9.1f" $corner $group $arc $count $bad [expr {$low * 1000}] [expr {$high * 1000}]]
    }
    puts "$corner: $compared arcs compared, $failures outside the limit"
    if {$compared == 0} {
      puts "FAIL $corner: no arc compared"
      incr problems
    }
  }
  return $problems
}

# ============================================================================
# Driver: one child session per side and corner, then the judgement
# ============================================================================

proc ::top_liberty::drive {} {
  variable sessions
  variable time_limit
  set root [file normalize [file join [file dirname [info script]] ..]]
  set out [file normalize [setting TOP_LIBERTY_DIR $root/build/scan_checks/top_liberty]]
  file delete -force $out
  file mkdir $out
  set script [file normalize [info script]]
  set interpreter [info nameofexecutable]
  set threads [setting TOP_LIBERTY_THREADS 4]

  set failed {}
  foreach {side corner} $sessions {
    set ::env(TOP_LIBERTY_SESSION) "$side $corner $out"
    puts "check_top_liberty: $side at $corner"
    if {[catch {exec timeout $time_limit $interpreter -no_init -no_splash -threads $threads -exit $script \
                  > $out/$side.$corner.log 2>@1} message]} {
      puts "FAIL $side $corner: the session failed or timed out, see $out/$side.$corner.log"
      lappend failed "$side $corner"
    }
  }
  unset ::env(TOP_LIBERTY_SESSION)

  set problems [judge $out $failed]
  puts "limits: Liberty within [expr {$::top_liberty::relative * 100}]% or [expr {$::top_liberty::absolute * 1000}] ps of flat timing, whichever is larger"
  if {$problems > 0} {
    puts "check_top_liberty: FAIL $problems problems"
    exit 1
  }
  puts "check_top_liberty: PASS"
  exit 0
}

if {[info exists ::env(TOP_LIBERTY_SESSION)]} {
  lassign $::env(TOP_LIBERTY_SESSION) side corner out
  if {[catch {::top_liberty::session $side $corner $out} message]} {
    puts "check_top_liberty: $message"
    exit 1
  }
  exit 0
}
::top_liberty::drive
