# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================
# Run with the flow's settings in the environment (make check-floorplan).
# PLACED_ODB names the database to judge.

set failures 0

proc judge {ok item detail} {
  if {$ok} {
    puts [format "pass  %-24s %s" $item $detail]
  } else {
    puts [format "FAIL  %-24s %s" $item $detail]
    incr ::failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  settings                 $name is not set"
    exit 2
  }
  return $::env($name)
}

set_thread_count [setting THREADS]

foreach file [list [setting PLACED_ODB] [setting RESULT_DIR]/floorplan.odb] {
  if {![file exists $file]} {
    puts "FAIL  databases                $file is missing"
    exit 2
  }
}

proc um {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
    || [string match TAPCELL* [[$inst getMaster] getName]]}]
}

# ============================================================================
# Utilization
# ============================================================================
# The outline is sized from the synthesized netlist, which the floorplan
# database still holds as it was read
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db [setting RESULT_DIR]/floorplan.odb
set netlist_block [[$netlist_db getChip] getBlock]
set dbu [$netlist_block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$netlist_block getInsts] {
  if {![is_physical $inst]} {
    set netlist_area [expr {$netlist_area + [master_area $inst]}]
  }
}

read_db [setting PLACED_ODB]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Once the outline is frozen, a later netlist keeps the frozen die and its
# utilization is held to the placed ceiling alone
set target    [setting CORE_UTILIZATION]
set tolerance [setting CORE_UTILIZATION_TOLERANCE]
set ceiling   [setting PLACED_UTILIZATION_MAX]
set outline_utilization [expr {100.0 * $netlist_area / $core_area}]
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
  judge [expr {abs([um [$die dy]] - $::env(DIE_HEIGHT)) < 0.001}] frozen_outline \
    [format "die height %.3f um, frozen at %s um" [um [$die dy]] $::env(DIE_HEIGHT)]
  judge [expr {$outline_utilization <= $ceiling}] utilization \
    [format "synthesized cells and macros %.2f%% of the frozen core, at most %s (sized for %s at freeze)" \
      $outline_utilization $ceiling $target]
} else {
  judge [expr {abs($outline_utilization - $target) <= $tolerance}] utilization \
    [format "synthesized cells and macros %.2f%% of the core, target %s +- %s" \
      $outline_utilization $target $tolerance]
}

set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {![is_physical $inst]} {
    set placed_area [expr {$placed_area + [master_area $inst]}]
  }
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]
judge [expr {$placed_utilization <= $ceiling}] placed_utilization \
  [format "placed cells and macros %.2f%% of the core, at most %s" $placed_utilization $ceiling]
judge [expr {$unplaced == 0}] placement "$unplaced instances unplaced"

# ============================================================================
# Outline
# ============================================================================
judge [expr {[$die dx] == 2 * [$die dy]}] outline \
  [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

set row  [lindex [$block getRows] 0]
set site [$row getSite]
set on_grid [expr {([$core xMin] - [$die xMin]) % [$site getWidth] == 0
  && ([$core yMin] - [$die yMin]) % [$site getHeight] == 0
  && [$core dx] % [$site getWidth] == 0
  && [$core dy] % [$site getHeight] == 0}]
judge $on_grid placement_grid \
  [format "core %.3f x %.3f um at (%.3f, %.3f)" [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

# ============================================================================
# Macros and halos
# ============================================================================
set halo [setting MACRO_HALO]
set halo_dbu [expr {round($halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 9}] macro_count "[llength $macros] macros"
judge [expr {$halo <= 4.0}] halo_size "halo $halo um"

# Box of a database object against a keep-out {xMin yMin xMax yMax}
proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo_box [$macro getHalo]
  set set_ok [expr {$halo_box ne "NULL" && [$halo_box xMin] == -$halo_dbu && [$halo_box yMin] == -$halo_dbu
    && [$halo_box xMax] == $halo_dbu && [$halo_box yMax] == $halo_dbu}]
  judge $set_ok halo "[string map {\\ ""} [$macro getName]] carries a halo of $halo um"
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}

set row_hits 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr row_hits
    }
  }
}
set cell_hits 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
        incr cell_hits
        puts "      [$inst getName] inside a macro keep-out"
      }
    }
  }
}
judge [expr {$row_hits == 0 && $cell_hits == 0}] keepouts \
  "$row_hits rows and $cell_hits cells inside the macro halos"

# Banks of a pair face each other across their channel, with the mirrored
# buffer-0 macro on the west. The queue's pins face east.
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set center [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
  return [expr {$sum / $count < $center ? "west" : "east"}]
}

set pairs [dict create]
foreach macro $macros {
  set name [string map {\\ ""} [$macro getName]]
  if {[regexp {^g_engine\[([0-9]+)\]\.u_engine\.u_bank_([uv])([01])\.u_ram$} $name -> engine list buffer]} {
    dict set pairs "$engine $list" $buffer $macro
  } elseif {[regexp {^u_doublet_queue\.} $name]} {
    judge [expr {[pin_side $macro] eq "east"}] orientation "$name [$macro getOrient], pins [pin_side $macro]"
  }
}
judge [expr {[dict size $pairs] == 4}] bank_pairs "[dict size $pairs] bank pairs"
dict for {pair members} $pairs {
  lassign $pair engine list
  if {![dict exists $members 0] || ![dict exists $members 1]} {
    judge 0 orientation "engine $engine list $list lacks a bank"
    continue
  }
  set west [dict get $members 0]
  set east [dict get $members 1]
  set facing [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west"
    && [[$west getBBox] xMax] < [[$east getBBox] xMin]}]
  judge $facing orientation \
    "engine $engine $list pair: [$west getOrient] pins [pin_side $west], [$east getOrient] pins [pin_side $east]"
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  judge [expr {abs($channel - [setting BANK_CHANNEL]) < 0.1}] channel \
    "engine $engine $list pair channel $channel um"

  if {$engine == 1} {
    set edge_gap [expr {[[$west getBBox] yMin] - [$core yMin]}]
  } else {
    set edge_gap [expr {[$core yMax] - [[$west getBBox] yMax]}]
  }
  judge [expr {$edge_gap >= 0 && [um $edge_gap] < 0.2}] flush \
    "engine $engine $list pair [expr {$engine == 1 ? "south" : "north"}] edge gap [um $edge_gap] um"
}

# Macros on the two edges share no x range, and every vertical cut keeps
# half the core height free
set edge_macros {south {} north {}}
foreach macro $macros {
  set box [$macro getBBox]
  if {[um [expr {[$box yMin] - [$core yMin]}]] < 0.2} {
    dict lappend edge_macros south $box
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] < 0.2} {
    dict lappend edge_macros north $box
  }
}
set shared 0
foreach south [dict get $edge_macros south] {
  foreach north [dict get $edge_macros north] {
    if {[$south xMin] < [$north xMax] && [$north xMin] < [$south xMax]} {
      incr shared
    }
  }
}
judge [expr {$shared == 0}] edge_macros "$shared north-south macro pairs share an x range"

set cuts {}
foreach macro $macros {
  lappend cuts [[$macro getBBox] xMin] [[$macro getBBox] xMax]
}
set worst 0
foreach x [lsort -integer -unique $cuts] {
  set blocked 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax]} {
      incr blocked [$box getDY]
    }
  }
  set worst [expr {max($worst, $blocked)}]
}
judge [expr {2 * $worst <= [$core dy]}] vertical_cuts \
  [format "at most %.3f of %.3f um of a vertical cut in macros" [um $worst] [um [$core dy]]]

# ============================================================================
# Pins
# ============================================================================
# Each port prefix has its edge. The north edge has no pins.
set pin_rules {
  {^hit[0-9]_}       west
  {^track_}          east
  {^apb_}            south
  {^scan_}           south
  {^(core|apb)_clk$} south
  {^(core|apb)_rst_n$} south
}
set top_level [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set misplaced 0
set clocks_blocked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge} $pin_rules {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts "      $name has no pin"
    incr misplaced
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set edge none
      if {[$box xMin] <= [$die xMin]} { set edge west }
      if {[$box xMax] >= [$die xMax]} { set edge east }
      if {[$box yMin] <= [$die yMin]} { set edge south }
      if {[$box yMax] >= [$die yMax]} { set edge north }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$edge ne $expected || $edge eq "north" || $level > $top_level} {
        puts "      $name on the $edge edge on [[$box getTechLayer] getName], expected $expected"
        incr misplaced
      }
      if {[regexp {_clk$} $name]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach macro $macros {
          if {[[$macro getBBox] xMin] - $halo_dbu <= $x && $x <= [[$macro getBBox] xMax] + $halo_dbu} {
            puts "      $name in front of [string map {\\ ""} [$macro getName]]"
            incr clocks_blocked
          }
        }
      }
    }
  }
}
judge [expr {$misplaced == 0}] pin_edges "$misplaced pins off their edge or layer"
judge [expr {$clocks_blocked == 0}] clock_pins "$clocks_blocked clock pins in front of a macro"

# ============================================================================
# Routing layers
# ============================================================================
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
judge [expr {[$min_layer getName] eq "M1" && [$max_layer getName] eq "M7"
  && [setting MIN_ROUTING_LAYER] eq "M1" && [setting MAX_ROUTING_LAYER] eq "M7"}] routing_layers \
  "signals on [$min_layer getName] to [$max_layer getName], settings [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

set supply_pins 0
foreach net [list VDD VSS] {
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr supply_pins
        }
      }
    }
  }
}
judge [expr {$supply_pins > 0}] supply_pins "$supply_pins supply pin shapes on M9"

# ============================================================================
# Scan chains
# ============================================================================
# Chains run from scan_in[i] through SI and QN of each flop, through any
# buffers, inverters and lockup latches, to scan_out[i]. Before stitching
# every SI is tied and there is nothing to judge yet.
proc tied {net} {
  set name [$net getName]
  if {![dict exists $::tie_nets $name]} {
    set tie 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie 1
      }
    }
    dict set ::tie_nets $name $tie
  }
  return [dict get $::tie_nets $name]
}

set tie_nets [dict create]
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && ![tied $net]} {
      incr stitched
    }
  }
}

# Next scan input or scan output reached from a net through path cells
proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        return [list out $index]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

if {$stitched == 0} {
  puts [format "note  %-24s %s" scan_chains "not stitched yet, [llength $scan_flops] SI pins tied, not judged"]
} else {
  set chains [setting SCAN_CHAINS]
  set lengths {}
  set on_chain 0
  set broken 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "      scan_in\[$chain\] drives nothing"
      incr broken
      continue
    }
    set length 0
    set step [next_in_chain [$bterm getNet]]
    while {[lindex $step 0] eq "flop" && $length <= [llength $scan_flops]} {
      incr length
      set qn [[lindex $step 1] findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set step {}
        break
      }
      set step [next_in_chain [$qn getNet]]
    }
    if {[lindex $step 0] ne "out" || [lindex $step 1] != $chain} {
      puts "      chain $chain does not end on scan_out\[$chain\] after $length flops"
      incr broken
    }
    lappend lengths $length
    incr on_chain $length
  }
  set spread 0
  if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  }
  judge [expr {$broken == 0}] scan_chains "$chains chains, lengths {$lengths}"
  judge [expr {$on_chain == [llength $scan_flops]}] scan_coverage "$on_chain of [llength $scan_flops] scan flops on a chain"
  judge [expr {$spread <= [setting SCAN_CHAIN_SPREAD]}] scan_balance \
    "longest and shortest chains differ by $spread flops, at most [setting SCAN_CHAIN_SPREAD]"
}

# ============================================================================
# Verdict
# ============================================================================
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
