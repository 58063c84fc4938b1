# ============================================================================
# list_abstract.tcl : obstructions and supply pins of a hand-off LEF
# ============================================================================
# Reads the abstract back into a fresh session and lists, by layer, what it
# obstructs and where its supply pins are. It fails unless the notch of the
# layout's DEF is obstructed on every routing and cut layer, the outline is
# drawn, and every supply pin lies on SUPPLY_LAYER alone.

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "list_abstract: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set tech_lef     [require TECH_LEF]
set lef          [require LEF]
set def          [require DEF]
set supply_layer [require SUPPLY_LAYER]
set problems 0
foreach path [list $tech_lef $lef $def] {
  if {![file readable $path]} {
    puts "list_abstract: FAIL missing input $path"
    exit 1
  }
}

# The notch as the layout's DEF draws it, on each layer
set notch [dict create]
set channel [open $def]
set inside 0
set def_dbu ""
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} continue
  if {[regexp {^BLOCKAGES } $line]} {
    set inside 1
  } elseif {[regexp {^END BLOCKAGES} $line]} {
    break
  } elseif {$inside && [regexp {^\s*- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    dict lappend notch $layer [list $x1 $y1 $x2 $y2]
  }
}
close $channel
if {$def_dbu eq "" || [dict size $notch] == 0} {
  puts "list_abstract: FAIL no units or no layer blockages read from $def"
  exit 1
}

read_lef $tech_lef
read_lef $lef
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend masters $master
  }
}
if {[llength $masters] != 1} {
  puts "list_abstract: FAIL expected one macro in $lef, found [llength $masters]"
  exit 1
}
set master [lindex $masters 0]
puts "macro [$master getName] [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"

# Obstructions by layer
set shapes [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts [format "%-10s %-8s %6s  %s" layer type shapes "covers the notch"]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$type ni {ROUTING CUT OVERLAP}} continue
  set rects [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
  set covered "-"
  if {$type in {ROUTING CUT}} {
    set covered no
    if {![dict exists $notch $name]} {
      set covered "no notch in the DEF"
      incr problems
    } else {
      foreach wanted [dict get $notch $name] {
        lassign [lmap value $wanted {expr {round($value * $dbu / double($def_dbu))}}] x1 y1 x2 y2
        foreach rect $rects {
          lassign $rect a1 b1 a2 b2
          if {$a1 <= $x1 && $b1 <= $y1 && $a2 >= $x2 && $b2 >= $y2} {
            set covered yes
          }
        }
      }
      if {$covered ne "yes"} {
        incr problems
      }
    }
  }
  if {$type eq "OVERLAP" && [llength $rects] == 0} {
    set covered "no outline"
    incr problems
  }
  puts [format "%-10s %-8s %6d  %s" $name $type [llength $rects] $covered]
}

# Supply pins by layer
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set layers [dict create]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  puts "supply pin [$mterm getName] ([$mterm getSigType]): [join [lmap {layer count} $layers {string cat "$layer $count"}] {, }]"
  if {[dict keys $layers] ne [list $supply_layer]} {
    puts "list_abstract: FAIL [$mterm getName] is not on $supply_layer alone"
    incr problems
  }
}

if {$problems > 0} {
  puts "list_abstract: FAIL $problems problems"
  exit 1
}
puts "list_abstract: PASS"
