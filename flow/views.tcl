# ============================================================================
# views.tcl : hand-off views of the final block at one corner
# ============================================================================
# With several corners loaded, every timing model took the slow corner's
# clock-to-output, so each corner's views come from a session of its own.
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set design $::env(DESIGN)
set views  $::env(VIEW_DIR)
file mkdir $views

read_db $::env(FINAL_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Shift-mode SDC
# ============================================================================
# A session holds the constraints of one mode, so the shift-mode view gets a
# session of its own on the SPEF that the func session of its corner wrote.
# OpenSTA writes each port budget against the register clock pin that the
# SDC picked, so the view holds at every corner and needs no other file.
if {$mode eq "shift"} {
  set spef $views/${design}_$corner.spef
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(SHIFT_SDC)
  read_spef $spef
  write_sdc -no_timestamp $views/${design}_shift.sdc
  report_worst_slack -max
  report_worst_slack -min
  exit
}
if {$mode ne "func"} {
  error "views: VIEW_MODE is $mode, not func or shift"
}

# ============================================================================
# Parasitics
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ============================================================================
# Constraints
# ============================================================================
# The timing model would count the driving cell of the clock port into every
# arc, so the views are written from a copy of the SDC without it.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "views: $::env(FUNC_SDC) sets no driving cell, so none was dropped"
}
set view_sdc $views/${design}_${corner}_input.sdc
set copy [open $view_sdc w]
puts $copy "# ${design}_${corner}_input.sdc : $::env(FUNC_SDC) without set_driving_cell, written by flow/views.tcl"
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
source $view_sdc

# A load set by the SDC is timed right only once the SPEF is read after it
read_spef $views/${design}_$corner.spef

# The model carries the clock's network latency. Source latency belongs to
# the level above.
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq $::env(ABSTRACT_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # write_abstract_lef obstructs the bounding box of the block's shapes, which
  # stopped 0.349 um short of the north edge. Each obstructed layer is given
  # the whole die instead, so that no free strip is left along an edge.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set digits [string length [expr {$dbu - 1}]]
  set outline [format "RECT  %.*f %.*f %.*f %.*f ;" \
    $digits [expr {double([$die xMin]) / $dbu}] $digits [expr {double([$die yMin]) / $dbu}] \
    $digits [expr {double([$die xMax]) / $dbu}] $digits [expr {double([$die yMax]) / $dbu}]]

  set source [open $views/$design.lef]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set inside 0
  set layers 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)LAYER\s} $line -> indent]} {
      lappend kept $line "$indent $outline"
      incr layers
      continue
    } elseif {$inside && [regexp {^\s*RECT\s[^;]*;\s*$} $line]} {
      continue
    } elseif {$inside} {
      error "views: unexpected obstruction line in $views/$design.lef: $line"
    }
    lappend kept $line
  }
  if {$layers == 0} {
    error "views: $views/$design.lef obstructs no layer"
  }
  set target [open $views/$design.lef w]
  puts -nonewline $target [join $kept \n]
  close $target
  puts "views: $layers layers of $design.lef obstructed over the die, $outline"

  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
}

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Shortest clock-to-output paths
# ============================================================================
# The model gives each output one arc per clock, from its longest path, and
# a Liberty cell keeps one arc per pin pair. A second view for min analysis
# (read_liberty -min) takes the arcs of the outputs whose shortest path is
# faster, shifted by the difference. The model carries no derate, so neither
# does the shift.
unset_timing_derate

proc port_arrival {clock port edge delay} {
  set arrival ""
  foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay] {
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  }
  return $arrival
}

set shifts {}
set shifted 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set shift {}
    foreach edge {rise fall} {
      set longest  [port_arrival $clock $port $edge max]
      set shortest [port_arrival $clock $port $edge min]
      if {$longest eq "" || $shortest eq ""} {
        break
      }
      lappend shift [expr {$shortest - $longest}]
    }
    if {[llength $shift] == 2 && min([lindex $shift 0], [lindex $shift 1]) < -0.01} {
      dict set shifts $name [get_name $clock] $shift
      incr shifted
    }
  }
}

# ============================================================================
# Supply pins
# ============================================================================
# The model writes the supply ports as plain inputs. They become pg_pins on
# the library's nominal voltage, as in the cell libraries.
set max_view $views/${design}_$corner.lib
set source [open $max_view]
set text [read $source]
close $source

if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "views: $max_view has no nominal voltage"
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set supply [$bterm getName]
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set replacement "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    \}"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "views: $max_view has no plain pin $supply to turn into a pg_pin"
  }
  lappend voltage_maps "  voltage_map ($supply, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
if {[llength $voltage_maps] == 0} {
  error "views: the block has no supply port"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[join $voltage_maps \n]" text

set target [open $max_view w]
puts -nonewline $target $text
close $target
set max_lines [split $text \n]

set lines {}
set pin ""
set table ""
set clock ""
set added 0
foreach line $max_lines {
  if {[regexp {^library \(} $line]} {
    set line "library (${design}_${corner}_min) \{"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clock ""
  }
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set clock ""
  }
  if {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    set clock $related
  }
  if {[regexp {timing_type : (rising|falling)_edge} $line] && [dict exists $shifts $pin $clock]} {
    lassign [dict get $shifts $pin $clock] rise_shift fall_shift
    incr added
  } elseif {[regexp {timing_type : } $line]} {
    set rise_shift 0.0
    set fall_shift 0.0
  }
  if {[regexp {^\s*(\w+)\(\w*\) \{$} $line -> table]} {
    lappend lines $line
    continue
  }
  if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    set shift [expr {$table eq "cell_rise" ? $rise_shift : $fall_shift}]
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
    set line "$head$numbers$tail"
  }
  lappend lines $line
}
if {$added != $shifted} {
  error "views: $added arcs shifted in ${design}_${corner}_min.lib for $shifted shortest paths"
}

set target [open $views/${design}_${corner}_min.lib w]
puts -nonewline $target [join $lines \n]
close $target
puts "views: $added clock-to-output arcs of ${design}_${corner}_min.lib take the shortest path"
