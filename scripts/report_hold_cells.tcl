# ============================================================================
# report_hold_cells.tcl : hold repair cells, their cost, endpoint hold slack
# ============================================================================
# One corner a session. HOLD_CORNER tt gives the cells' area and power, ff
# the hold slack of every endpoint and the report itself, which takes the tt
# part from HOLD_TT_PART when it is named.

set percentiles   {1 10 50}
set slack_bins_ps {0 10 20 30}
set classes       {scan functional macro port other}

proc fail_to_run {message} {
  puts "report_hold_cells: cannot run: $message"
  puts "HOLD_CELLS ERROR"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail_to_run "$name is not set"
}

set corner [setting HOLD_CORNER]
if {$corner ni {tt ff}} {
  fail_to_run "HOLD_CORNER is '$corner', not tt or ff"
}
set report_dir  [setting CHECK_REPORT_DIR [setting RESULT_DIR build/ut_track_finder]/reports]
set report_name [setting HOLD_REPORT_NAME hold_cells.txt]
set stem        [file rootname $report_name]
file mkdir $report_dir

# ============================================================================
# Database and Liberty
# ============================================================================
set_thread_count [setting THREADS 4]

set odb [setting CHECK_ODB]
if {![file isfile $odb]} {
  fail_to_run "database $odb is missing"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_to_run "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

if {$corner eq "tt"} {
  set libs [setting TT_LIBS]
} else {
  set libs [setting FF_LIBS]
}
foreach lib $libs {
  read_liberty $lib
}

source [setting PLATFORM_DIR]/setRC.tcl
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]

# ============================================================================
# Parasitics and constraints
# ============================================================================
# A routed database is timed on its SPEF, read around the SDC as sign-off
# reads it. A database with a global route is timed on the router's estimate
# from the guides that it holds, with the SDC read on the placement estimate
# as flow/groute.tcl reads it, so its figures are the stage's own.
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers > 0 && $loads > 0} {
      lappend nets $net
    }
  }
  return $nets
}

set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

set sdc [setting FUNC_SDC]
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set unrouted {}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail_to_run "SPEF $spef is missing"
  }
  if {$routed_nets == 0} {
    fail_to_run "$odb has no routed net, so $spef does not belong to it"
  }
  read_spef $spef
  set ::clock_tree_built 1
  source $sdc
  read_spef $spef
  set unrouted [unrouted_nets $block]
  set parasitics "SPEF $spef"
} elseif {$routed_nets > 0} {
  fail_to_run "$odb is routed ($routed_nets nets with wires): name its SPEF in CHECK_SPEF"
} elseif {[grt::have_routes]} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  source $sdc
  estimate_parasitics -global_routing
  set parasitics "global-route estimate from the guides in the database"
} else {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  source $sdc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ============================================================================
# Names
# ============================================================================
proc plain {name} {
  return [string map {\\ ""} $name]
}

# The top-level instance of a cell, with its generate block
proc unit_of {name} {
  set parts [split [plain $name] .]
  if {[llength $parts] < 2} {
    return top
  }
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc sta_inst {inst} {
  set found [sta::find_instance [$inst getName]]
  if {$found eq "NULL" || $found eq ""} {
    error "report_hold_cells: the timer has no instance [$inst getName]"
  }
  return $found
}

proc sta_pin {iterm} {
  set inst [sta_inst [$iterm getInst]]
  set port_name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_name [$pin port]] eq $port_name} {
      return $pin
    }
  }
  error "report_hold_cells: no pin $port_name on [get_full_name $inst]"
}

# Masters with a timing view, the others being tap, fill and decap
set timed_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [get_lib_cells -quiet */[$master getName]] ne ""} {
      dict set timed_masters [$master getName] 1
    }
  }
}

proc is_hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# ============================================================================
# Endpoints
# ============================================================================
# Every timing endpoint with a hold check, by the pin it checks. The enable
# of a clock gate is the data input of its latch. The lockup latch's D input
# is part of a scan chain and counts with the scan inputs.
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [plain [get_full_name $cell]] 1
}

proc is_sequential {inst} {
  return [expr {[dict exists $::register_cells [plain [$inst getName]]]
                || [string match ICG* [[$inst getMaster] getName]]}]
}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {![is_sequential $inst]} {
    return ""
  }
  set port_name [get_name [$pin port]]
  if {$port_name eq "SI"} {
    return scan
  }
  if {[$inst getName] eq "scan_lockup" && $port_name eq "D"} {
    return scan
  }
  return functional
}

proc endpoint_unit {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  return [unit_of [get_full_name [$pin instance]]]
}

set endpoints [dict create]
set unchecked 0
set unclassified_endpoints {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || abs($slack) > 1e20} {
    incr unchecked
    continue
  }
  set class [endpoint_class $pin]
  if {$class eq ""} {
    lappend unclassified_endpoints [plain [get_full_name $pin]]
    continue
  }
  dict set endpoints [plain [get_full_name $pin]] [list $class [endpoint_unit $pin] $slack]
}

# ============================================================================
# Hold cells
# ============================================================================
# A string of hold cells runs on through the buffers and inverters that it
# drives, port buffers among them, and takes the class of the endpoints where
# it ends. A string that also drives logic, or ends on endpoints of two
# classes, counts as other. Its unit is that of the endpoints behind it. A
# string that drives nothing or a clock pin stops the report.
proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

proc output_iterm {inst} {
  set outputs {}
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {[llength $outputs] != 1 || $inputs != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

proc is_repeater {inst} {
  return [expr {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && [output_iterm $inst] ne ""}]
}

proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        return [$driver getInst]
      }
    }
  }
  return ""
}

# Returns {class unit endpoints cells problem}
proc classify_string {inst} {
  set cells [list $inst]
  set ends {}
  set kinds {}
  set units {}
  set logic {}
  set pending [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    set output [output_iterm $cell]
    if {$output eq ""} {
      return [list "" "" {} $cells "[$cell getName] ([[$cell getMaster] getName]) is not a buffer"]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      return [list "" "" {} $cells "[$cell getName] has no output net"]
    }
    set loads [load_pins $net]
    if {[llength $loads] == 0} {
      return [list "" "" {} $cells "[$cell getName] drives nothing on [$net getName]"]
    }
    foreach load $loads {
      lassign $load type term
      if {$type eq "bterm"} {
        set name [plain [$term getName]]
        if {![dict exists $::endpoints $name]} {
          return [list "" "" {} $cells "[$cell getName] drives port $name, which has no hold check"]
        }
        lappend ends $name
        lappend kinds port
        lappend units ports
        continue
      }
      set load_inst [$term getInst]
      set name [plain [$load_inst getName]]/[[$term getMTerm] getName]
      if {[get_property [sta_pin $term] is_clock]} {
        return [list "" "" {} $cells "[$cell getName] drives $name, a pin of the clock network"]
      }
      if {[is_hold_cell $load_inst] || [is_repeater $load_inst]} {
        if {[dict exists $seen [$load_inst getName]]} {
          return [list "" "" {} $cells "[$cell getName] closes a loop through [plain [$load_inst getName]]"]
        }
        dict set seen [$load_inst getName] 1
        if {[is_hold_cell $load_inst]} {
          lappend cells $load_inst
        }
        lappend pending $load_inst
        continue
      }
      if {[dict exists $::endpoints $name]} {
        lassign [dict get $::endpoints $name] class unit
        lappend ends $name
        lappend kinds $class
        lappend units $unit
      } elseif {[[$load_inst getMaster] isBlock] || [is_sequential $load_inst]} {
        return [list "" "" {} $cells "[$cell getName] drives $name, an input without a hold check"]
      } else {
        lappend logic [sta_pin $term]
      }
    }
  }
  if {[llength $logic] > 0} {
    foreach pin [get_fanout -from $logic -endpoints_only -flat] {
      set name [plain [get_full_name $pin]]
      if {[dict exists $::endpoints $name]} {
        lappend units [lindex [dict get $::endpoints $name] 1]
      }
    }
    set class other
    set why "drive logic"
  } else {
    set kinds [lsort -unique $kinds]
    set class [lindex $kinds 0]
    set why ""
    if {[llength $kinds] > 1} {
      set class other
      set why "end on [join $kinds { and }] inputs"
    }
  }
  set units [lsort -unique $units]
  set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "several"}]
  return [list $class $unit $ends $cells "" $why]
}

# Each string is traced from its first cell, the one with no hold cell ahead
# of it through buffers and inverters
proc first_of_string {inst} {
  set seen [dict create]
  set driver [input_driver $inst]
  while {$driver ne "" && ![dict exists $seen [$driver getName]]} {
    if {[is_hold_cell $driver]} {
      return 0
    }
    if {![is_repeater $driver]} {
      return 1
    }
    dict set seen [$driver getName] 1
    set driver [input_driver $driver]
  }
  return 1
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}

set cell_class [dict create]
set cell_unit  [dict create]
set strings 0
set problems {}
set endpoint_cells [dict create]
set other_reasons [dict create]
foreach inst $hold_cells {
  if {![first_of_string $inst]} continue
  incr strings
  lassign [classify_string $inst] class unit ends cells problem why
  if {$problem ne ""} {
    lappend problems $problem
    continue
  }
  if {$why ne ""} {
    dict incr other_reasons $why [llength $cells]
  }
  foreach cell $cells {
    dict set cell_class [$cell getName] $class
    dict set cell_unit [$cell getName] $unit
  }
  foreach end $ends {
    dict incr endpoint_cells $end [llength $cells]
  }
}
foreach inst $hold_cells {
  if {![dict exists $cell_class [$inst getName]] && [llength $problems] == 0} {
    lappend problems "[$inst getName] belongs to no string that starts outside a hold cell"
  }
}

# Buffers of every other origin, by the name that their stage gives them
set other_buffers [dict create]
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} continue
  set name [$inst getName]
  if {[regexp {^_[0-9]+_$} $name]} {
    set prefix synthesis
  } elseif {![regsub {_?[0-9]+(_.*)?$} $name {} prefix] || $prefix eq ""} {
    set prefix $name
  }
  dict incr other_buffers $prefix
}

# ============================================================================
# Sums
# ============================================================================
proc percentile {sorted p} {
  set count [llength $sorted]
  set index [expr {max(0, int(ceil($p / 100.0 * $count)) - 1)}]
  return [lindex $sorted $index]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set lines {}
set header [list \
  "database    $odb" \
  "parasitics  $parasitics" \
  "constraints $sdc, clocks propagated"]
if {[llength $unrouted] > 0} {
  lappend header "unrouted    [llength $unrouted] signal nets without wires, timed without parasitics"
}

# ============================================================================
# TT session: area and power
# ============================================================================
if {$corner eq "tt"} {
  set activity [setting HOLD_ACTIVITY none]
  if {$activity ne "none"} {
    if {![file isfile $activity]} {
      fail_to_run "activity file $activity is missing"
    }
    set scope [setting HOLD_ACTIVITY_SCOPE]
    if {[file extension $activity] eq ".saif"} {
      read_saif -scope $scope $activity
    } else {
      read_vcd -scope $scope $activity
    }
    set activity_line "read from $activity, scope $scope"
  } else {
    set input_activity [setting HOLD_INPUT_ACTIVITY 0.1]
    set_power_activity -input -activity $input_activity -duty 0.5
    set activity_line "no simulation: every input toggles $input_activity times a clock period at duty 0.5,\
      propagated through the logic"
  }
  lappend header "liberty     TT_LIBS" "activity    $activity_line"

  set scene [sta::cmd_scene]
  foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    set power($class) 0.0
  }
  set by_master [dict create]
  set table {}
  foreach inst $hold_cells {
    set name [$inst getName]
    if {![dict exists $cell_class $name]} continue
    set class [dict get $cell_class $name]
    set cell_area [area_of $inst]
    set cell_power [lindex [sta::instance_power [sta_inst $inst] $scene] 3]
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
    set power($class) [expr {$power($class) + $cell_power}]
    dict incr by_master [[$inst getMaster] getName]
    lappend table [format "%-10s %-10s %-26s %-22s %8.4f %10.3f" $name $class [dict get $cell_unit $name] \
      [[$inst getMaster] getName] $cell_area [expr {$cell_power * 1e6}]]
  }
  set design [sta::design_power $scene]
  set design_mw [expr {[lindex $design 3] * 1e3}]

  set cell_area_total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    set cell_area_total [expr {$cell_area_total + [area_of $inst]}]
  }

  lappend lines "Hold cells by class, with their cell area and their power at TT:"
  lappend lines [format "%-11s %7s %11s %11s %9s" class cells "area um2" "power uW" "of total"]
  set sum_count 0
  set sum_area 0.0
  set sum_power 0.0
  foreach class $classes {
    lappend lines [format "%-11s %7d %11.2f %11.2f %8.2f%%" $class $count($class) $area($class) \
      [expr {$power($class) * 1e6}] [expr {100.0 * $power($class) * 1e3 / $design_mw}]]
    incr sum_count $count($class)
    set sum_area [expr {$sum_area + $area($class)}]
    set sum_power [expr {$sum_power + $power($class)}]
  }
  lappend lines [format "%-11s %7d %11.2f %11.2f %8.2f%%" all $sum_count $sum_area [expr {$sum_power * 1e6}] \
    [expr {100.0 * $sum_power * 1e3 / $design_mw}]]
  lappend lines ""
  lappend lines [format "Design at TT: %.3f mW in all (internal %.3f, switching %.3f, leakage %.4f), macros %.3f mW." \
    $design_mw [expr {[lindex $design 0] * 1e3}] [expr {[lindex $design 1] * 1e3}] [expr {[lindex $design 2] * 1e3}] \
    [expr {[lindex $design 19] * 1e3}]]
  lappend lines [format "Standard cells without tap, fill and decap: %.2f um2, of which hold cells %.2f%%." \
    $cell_area_total [expr {100.0 * $sum_area / $cell_area_total}]]
  lappend lines ""
  lappend lines "Hold cells by master:"
  foreach master [lsort [dict keys $by_master]] {
    lappend lines [format "  %-24s %7d" $master [dict get $by_master $master]]
  }

  set channel [open $report_dir/${stem}_tt_cells.txt w]
  puts $channel [format "%-10s %-10s %-26s %-22s %8s %10s" cell class unit master um2 uW]
  puts $channel [join $table \n]
  close $channel
}

# ============================================================================
# Classes and units of the hold cells
# ============================================================================
set unit_counts [dict create]
foreach inst $hold_cells {
  set name [$inst getName]
  if {![dict exists $cell_class $name]} continue
  dict incr unit_counts "[dict get $cell_unit $name] [dict get $cell_class $name]"
}
set units [lsort -unique [lmap key [dict keys $unit_counts] {lindex $key 0}]]
set unit_lines {}
lappend unit_lines "Hold cells by unit of the endpoints that they drive:"
lappend unit_lines [format "%-26s %7s %7s %7s %7s %7s %7s" unit scan functional macro port other all]
foreach unit $units {
  set row {}
  set all 0
  foreach class $classes {
    set value 0
    if {[dict exists $unit_counts "$unit $class"]} {
      set value [dict get $unit_counts "$unit $class"]
    }
    lappend row $value
    incr all $value
  }
  lappend unit_lines [format "%-26s %7d %7d %7d %7d %7d %7d" $unit {*}$row $all]
}
lappend unit_lines [format "%d hold cells in %d strings." [llength $hold_cells] $strings]
dict for {why cells} $other_reasons {
  lappend unit_lines [format "Other: %d cells in strings that %s." $cells $why]
}
lappend unit_lines ""
lappend unit_lines "Buffers of other origins, by name, not counted:"
foreach prefix [lsort [dict keys $other_buffers]] {
  lappend unit_lines [format "  %-24s %7d" $prefix [dict get $other_buffers $prefix]]
}

# ============================================================================
# FF session: endpoint slack
# ============================================================================
# Endpoints whose fan-in holds an unrouted net, or a cell that the ECO of
# HOLD_BEFORE_CELLS added, resized or moved, are marked for the shift
# comparison
proc fanout_endpoints {nets} {
  set drivers {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [sta_pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [get_ports [plain [$bterm getName]]]
      }
    }
  }
  set found [dict create]
  if {[llength $drivers] > 0} {
    foreach pin [get_fanout -from $drivers -endpoints_only -flat] {
      dict set found [plain [get_full_name $pin]] 1
    }
  }
  return $found
}

if {$corner eq "ff"} {
  set marks [dict create]
  dict for {name value} [fanout_endpoints $unrouted] {
    dict lappend marks $name unrouted
  }

  set before_cells [setting HOLD_BEFORE_CELLS none]
  if {$before_cells ne "none"} {
    if {![file isfile $before_cells]} {
      fail_to_run "cell list $before_cells is missing"
    }
    set before [dict create]
    set channel [open $before_cells]
    while {[gets $channel line] >= 0} {
      if {[string match #* $line]} continue
      if {[llength $line] != 4} {
        fail_to_run "$before_cells: cannot read '$line'"
      }
      dict set before [lindex $line 0] [lrange $line 1 3]
    }
    close $channel
    set changed {}
    set present [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {![dict exists $timed_masters [$master getName]]} continue
      dict set present $name 1
      set now [list [$master getName] {*}[$inst getLocation]]
      if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $inst
      }
    }
    set removed 0
    foreach name [dict keys $before] {
      if {![dict exists $present $name]} {
        incr removed
      }
    }
    if {$removed > 0} {
      fail_to_run "$removed cells of $before_cells are gone, and their fan-out cannot be traced"
    }
    set touched [dict create]
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
          fail_to_run "[$inst getName] changed on the clock net [$net getName]"
        }
        dict set touched [$net getName] $net
      }
    }
    dict for {name value} [fanout_endpoints [dict values $touched]] {
      dict lappend marks $name eco
    }
    lappend header "compared    [llength $changed] cells added, resized or moved since $before_cells,\
      [dict size $touched] nets on them"
  }

  set channel [open $report_dir/$stem.csv w]
  puts $channel "endpoint,class,unit,slack_ps,hold_cells,marks"
  dict for {name value} $endpoints {
    lassign $value class unit slack
    set cells 0
    if {[dict exists $endpoint_cells $name]} {
      set cells [dict get $endpoint_cells $name]
    }
    set mark ""
    if {[dict exists $marks $name]} {
      set mark [join [lsort -unique [dict get $marks $name]] +]
    }
    puts $channel [format "%s,%s,%s,%.3f,%d,%s" $name $class $unit $slack $cells $mark]
  }
  close $channel

  set channel [open $report_dir/${stem}_cells.tsv w]
  puts $channel "# cells of $odb: name, master, x, y in database units"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $timed_masters [$master getName]]} continue
    puts $channel [list [$inst getName] [$master getName] {*}[$inst getLocation]]
  }
  close $channel

  lappend header "liberty     FF_LIBS"
  lappend lines "Hold slack at FF of every endpoint with a hold check, in ps:"
  set bin_titles [lmap bin $slack_bins_ps {format "<%d" $bin}]
  lappend lines [format "%-11s %7s %8s %8s %8s %8s %6s %6s %6s %6s" class endpoints worst p1 p10 p50 {*}$bin_titles]
  foreach class [lrange $classes 0 3] {
    set values {}
    dict for {name value} $endpoints {
      if {[lindex $value 0] eq $class} {
        lappend values [lindex $value 2]
      }
    }
    set values [lsort -real $values]
    if {[llength $values] == 0} {
      lappend lines [format "%-11s %7d %8s %8s %8s %8s %6d %6d %6d %6d" $class 0 - - - - 0 0 0 0]
      continue
    }
    set counts {}
    foreach bin $slack_bins_ps {
      set under 0
      foreach value $values {
        if {$value >= $bin} break
        incr under
      }
      lappend counts $under
    }
    lappend lines [format "%-11s %7d %8.2f %8.2f %8.2f %8.2f %6d %6d %6d %6d" $class [llength $values] \
      [lindex $values 0] {*}[lmap p $percentiles {percentile $values $p}] {*}$counts]
  }
  lappend lines "$unchecked endpoints have no hold check and are left out. Percentiles are nearest-rank."
  lappend lines "Each endpoint with its class, unit and slack: $report_dir/$stem.csv"
}

# ============================================================================
# Report
# ============================================================================
set problems [concat $problems [lmap name $unclassified_endpoints {format "endpoint %s is on no register, macro or port" $name}]]
foreach problem [lrange $problems 0 9] {
  lappend unit_lines "FAIL  $problem"
}
if {[llength $problems] > 10} {
  lappend unit_lines "FAIL  and [expr {[llength $problems] - 10}] more"
}
set verdict [expr {[llength $problems] == 0 ? "HOLD_CELLS PASS" : "HOLD_CELLS FAIL"}]

if {$corner eq "tt"} {
  set path $report_dir/${stem}_tt.txt
  set body [concat $header [list ""] $lines [lsearch -all -inline $unit_lines "FAIL *"] [list $verdict]]
} else {
  set path $report_dir/$report_name
  set tt_part [setting HOLD_TT_PART none]
  set tt_lines [list "Area and power at TT: not part of this run (no HOLD_TT_PART)."]
  if {$tt_part ne "none"} {
    if {![file isfile $tt_part]} {
      fail_to_run "TT part $tt_part is missing"
    }
    set channel [open $tt_part]
    set tt_lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $tt_lines 0] ne "database    $odb"} {
      fail_to_run "$tt_part is of [lindex $tt_lines 0], not of $odb"
    }
    if {[lindex $tt_lines end] ne "HOLD_CELLS PASS"} {
      fail_to_run "$tt_part ends on '[lindex $tt_lines end]'"
    }
    set tt_lines [lrange $tt_lines 0 end-1]
  }
  set body [concat [list "# $report_name : hold repair cells and endpoint hold slack, by scripts/report_hold_cells.tcl"] \
    [list "" "TT session"] $tt_lines [list "" "FF session"] $header [list ""] $lines [list ""] $unit_lines [list $verdict]]
}
set channel [open $path w]
puts $channel [join $body \n]
close $channel
puts [join $body \n]

exit [expr {[llength $problems] == 0 ? 0 : 1}]
