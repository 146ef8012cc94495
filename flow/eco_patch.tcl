# ============================================================================
# eco_patch.tcl : changed-net route of the ECO in a scratch session
# ============================================================================
source [file dirname [info script]]/eco_wires.tcl

set_thread_count $::env(THREADS)
set start [clock seconds]

# The session starts from the DEF. Routing a database read from its .odb
# with nets made special crashes the router.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PATCH_DEF)
set block [ord::get_db_block]

set channel [open $::env(PATCH_NETS)]
set to_route [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set to_route $name 1
}
close $channel

# ============================================================================
# Held nets
# ============================================================================
# Every other routed net becomes special, with its own shapes as special
# wires. The router then takes them as fixed and cannot move them.
#
# The router does not check convex-corner spacing against special wires.
# Clock wires on M2 and M3 are therefore held with their ends drawn out by
# the kit's corner spacing there (0.02 um), which keeps the new wires clear
# of the corners. Other held nets that a checked corner shows up are routed
# again by eco.tcl.
set dbu [$block getDbUnitsPerMicron]
set corner_spacing [expr {round(0.02 * $dbu)}]
set held 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $to_route $name]} {
    if {[$net getWire] ne "NULL"} {
      error "eco_patch: $name is to be routed but has wires in the DEF"
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set shapes [wire_shapes $net]
  set swire [odb::dbSWire_create $net ROUTED]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    if {$clock && [$layer getName] in {M2 M3}} {
      if {$x2 - $x1 > $y2 - $y1} {
        set x1 [expr {$x1 - $corner_spacing}]
        set x2 [expr {$x2 + $corner_spacing}]
      } else {
        set y1 [expr {$y1 - $corner_spacing}]
        set y2 [expr {$y2 + $corner_spacing}]
      }
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
  incr held_shapes [llength $shapes]
}
if {[llength $unrouted] > 0} {
  error "eco_patch: [llength $unrouted] nets without wires are not on the list to route, first [lindex $unrouted 0]"
}
puts "eco_patch: [dict size $to_route] nets to route, $held held with $held_shapes shapes"

# ============================================================================
# Route
# ============================================================================
# The held wires take their own tracks out of global route's capacity, so
# no further adjustment is made
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -allow_congestion -congestion_report_file $::env(PATCH_REPORT_DIR)/patch_congestion.rpt

# Held signal nets with a special wire in any of the boxes, each given as
# {x1 y1 x2 y2 layers}, the clock nets left out
proc held_nets_in {block boxes} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set found 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [expr {[$sbox isVia] ? [[$sbox getTechVia] getBottomLayer] : [$sbox getTechLayer]}]
        foreach box $boxes {
          lassign $box x1 y1 x2 y2 layers
          if {[$layer getName] in $layers && [$sbox xMin] < $x2 && $x1 < [$sbox xMax] && [$sbox yMin] < $y2 && $y1 < [$sbox yMax]} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {$found} {
      lappend names [$net getName]
    }
  }
  return $names
}

# A pin that the held wires leave without access stops the router with
# DRT-1231. The held nets over that pin's cell are then given back to be
# routed, as for a marker.
set culprits [dict create]
set route_log $::env(PATCH_REPORT_DIR)/patch_droute.log
set_thread_count $::env(DROUTE_THREADS)
if {[catch {tee -file $route_log [list detailed_route -output_drc $::env(PATCH_REPORT_DIR)/patch_drc.rpt \
                                    -droute_end_iter $::env(ECO_PATCH_ITERATIONS) -verbose 1]} message]} {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error $message
  }
  set inst [$block findInst [string range $pin_name 0 [string last / $pin_name]-1]]
  if {$inst eq "NULL"} {
    error "eco_patch: DRT-1231 names $pin_name, which is not in the block"
  }
  set box [$inst getBBox]
  set layers {}
  foreach layer [[[$block getDataBase] getTech] getLayers] {
    lappend layers [$layer getName]
  }
  foreach name [held_nets_in $block [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]]] {
    dict set culprits $name 1
  }
  puts "eco_patch: DRT-1231 on $pin_name, [dict size $culprits] held nets over its cell"
  set markers -1
} else {
  set markers [drt::detailed_route_num_drvs]
}
set_thread_count $::env(THREADS)

# Held signal nets named in a marker are routed in the next attempt. For a
# marker that names none, such as one with a supply wire, the held signal
# nets within 0.1 um of it on its own layer and those next to it are, which
# gives the router room there.
set named_markers 0
set unnamed_markers 0
if {$markers > 0} {
  set margin [expr {round(0.1 * $dbu)}]
  set tech [[$block getDataBase] getTech]
  set boxes {}
  set sources {}
  set channel [open $::env(PATCH_REPORT_DIR)/patch_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources [regexp -all -inline {\S+} $text]
      continue
    }
    if {![regexp {^\s*bbox = \(([^,]+),([^)]+)\) - \(([^,]+),([^)]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer_name]} {
      continue
    }
    set named 0
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name] || [dict exists $to_route $name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set culprits $name 1
        set named 1
      }
    }
    if {$named} {
      incr named_markers
      continue
    }
    incr unnamed_markers
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
      if {$level == 0} {
        # A cut layer: the metals above and below it
        if {$layer eq [[$tech findLayer $layer_name] getLowerLayer] || $layer eq [[$tech findLayer $layer_name] getUpperLayer]} {
          lappend layers [$layer getName]
        }
      } elseif {[$layer getType] eq "ROUTING" && abs([$layer getRoutingLevel] - $level) <= 1} {
        lappend layers [$layer getName]
      }
    }
    lappend boxes [list [expr {round([string trim $x1] * $dbu) - $margin}] [expr {round([string trim $y1] * $dbu) - $margin}] \
                        [expr {round([string trim $x2] * $dbu) + $margin}] [expr {round([string trim $y2] * $dbu) + $margin}] $layers]
  }
  close $channel
  foreach name [held_nets_in $block $boxes] {
    dict set culprits $name 1
  }
}

write_def $::env(PATCH_OUTPUT)

set channel [open $::env(PATCH_RESULT) w]
puts $channel "markers $markers"
puts $channel "held $held"
puts $channel "routed [dict size $to_route]"
puts $channel "runtime [expr {[clock seconds] - $start}]"
puts $channel "named $named_markers"
puts $channel "unnamed $unnamed_markers"
foreach name [dict keys $culprits] {
  puts $channel "culprit $name"
}
close $channel
