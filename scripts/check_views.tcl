# ============================================================================
# check_views.tcl : hand-off views read back against the routed block
# ============================================================================
# Each corner takes a session for the routed block (CHECK_VIEW_SIDE flat),
# two for each mode's SDC (constraints, then sdc) and one for the LEF and
# Liberty views under a one-instance top (model). The tolerance of the model
# covers the interpolation of its tables. That of the SDC views covers the
# register that each port budget counts from, which the SDC picks nearest
# the mean clock arrival of the SS session that wrote the view.

set tolerance_ps     2.0
set sdc_tolerance_ps 5.0

proc fail_to_run {message} {
  puts "check_views: cannot run: $message"
  puts "VIEWS ERROR"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_to_run "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail_to_run "$path is missing or empty"
  }
  return $path
}

set design   [setting DESIGN ut_track_finder]
set corner   [setting VIEW_CORNER]
set side     [setting CHECK_VIEW_SIDE]
set view_dir [setting VIEW_DIR]
set report_dir [setting CHECK_REPORT_DIR [setting RESULT_DIR]/reports/views]
file mkdir $report_dir
set flat_table [setting CHECK_FLAT_TABLE $report_dir/views_${corner}_flat.txt]

if {$side ni {flat constraints sdc model}} {
  fail_to_run "CHECK_VIEW_SIDE is $side, not flat, constraints, sdc or model"
}

# ============================================================================
# Boundary constraints
# ============================================================================
# The flat and model sides read the SDC that the models were written from.
# The flat side keeps all of it but the port delays and the driving cell, so
# that its exceptions and derates hold. The model side keeps only what the
# level above would set on the block's ports and clocks. Every port is then
# timed with zero delay against the clock of its domain.
set view_sdc [need_file [setting CHECK_VIEW_SDC $view_dir/${design}_${corner}_input.sdc]]
set sdc_text [read [set channel [open $view_sdc]]]
close $channel

proc zero_port_delays {} {
  set apb_ports [get_ports {apb_p* apb_rst_n}]
  set clock_ports [get_ports {core_clk apb_clk}]
  foreach port [get_ports *] {
    if {[lsearch -exact $clock_ports $port] >= 0 || [get_property $port direction] ni {input output}} {
      continue
    }
    set clock [expr {[lsearch -exact $apb_ports $port] >= 0 ? "apb_clk" : "core_clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# The zero port delays take the place of the SDC's own, since its later
# exceptions look for paths to the ports.
proc boundary_constraints {side} {
  set kept {}
  set placed 0
  foreach line [split $::sdc_text \n] {
    set command [lindex [regexp -inline {^\s*(\S+(?:\s+\w+)?)} $line] 1]
    if {$side eq "model"} {
      if {[regexp {^(set (core|apb)_period|create_clock|set_clock_uncertainty|set_case_analysis|set_load)} $command]} {
        lappend kept $line
      }
    } elseif {[regexp {^(set_input_delay|set_output_delay)} $command]} {
      if {!$placed} {
        lappend kept "set_propagated_clock \[all_clocks\]" zero_port_delays
        set placed 1
      }
    } elseif {![regexp {^(set_driving_cell|source|set (core|apb)_reference)} $command]} {
      lappend kept $line
    }
  }
  if {!$placed} {
    lappend kept "set_propagated_clock \[all_clocks\]" zero_port_delays
  }
  if {![regexp -line {^\s*create_clock} [join $kept \n]]} {
    fail_to_run "$::view_sdc creates no clock"
  }
  uplevel #0 [join $kept \n]
}

# {name {direction setup hold}} of every port but the clocks; a slack is
# "none" where no path reaches the port.
proc port_slacks {} {
  set table {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk apb_clk} || [get_property $port direction] ni {input output}} {
      continue
    }
    set worst {max none min none}
    foreach path [find_timing_paths -through $port -path_delay min_max] {
      set delay [$path min_max]
      set slack [get_property $path slack]
      if {[dict get $worst $delay] eq "none" || $slack < [dict get $worst $delay]} {
        dict set worst $delay $slack
      }
    }
    set row [list [get_property $port direction]]
    foreach delay {max min} {
      set slack [dict get $worst $delay]
      if {$slack ne "none"} {
        set slack [format %.2f $slack]
      }
      lappend row $slack
    }
    dict set table $name $row
  }
  return $table
}

# ============================================================================
# SDC views
# ============================================================================
# The committed SDC of the mode and its view are each read in a session of
# their own on the routed block, with the corner's SPEF before and after
# them, as the sign-off reads an SDC. The view must time every port and the
# block as the committed SDC does. It is read as the level above would read
# it, with no variable set and nothing else sourced. The func view leaves
# out the driving cell, so its committed SDC is read without it.
if {$side in {constraints sdc}} {
  set mode [setting CHECK_SDC_MODE]
  if {$mode ni {func shift}} {
    fail_to_run "CHECK_SDC_MODE is $mode, not func or shift"
  }
  set constraints_table [setting CHECK_CONSTRAINTS_TABLE $report_dir/views_${corner}_${mode}_constraints.txt]

  read_db [need_file [setting FINAL_ODB]]
  foreach lib [setting VIEW_LIBS] {
    read_liberty [need_file $lib]
  }
  set spef [need_file $view_dir/${design}_$corner.spef]
  read_spef $spef

  if {$side eq "constraints"} {
    set sdc [need_file [setting [expr {$mode eq "func" ? "FUNC_SDC" : "SHIFT_SDC"}]]]
    set kept {}
    foreach line [split [read [set channel [open $sdc]]] \n] {
      if {$mode ne "func" || ![regexp {^\s*set_driving_cell\s} $line]} {
        lappend kept $line
      }
    }
    close $channel
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [join $kept \n]} message]} {
      fail_to_run "$sdc: $message"
    }
  } else {
    set sdc [need_file [setting CHECK_SDC_VIEW $view_dir/$design[expr {$mode eq "func" ? "" : "_shift"}].sdc]]
    if {[catch {read_sdc $sdc} message]} {
      fail_to_run "$sdc: $message"
    }
  }
  read_spef $spef

  set block_slacks [list [format %.2f [sta::worst_slack -max]] [format %.2f [sta::worst_slack -min]]]
  set slacks [port_slacks]
  if {[dict size $slacks] == 0} {
    fail_to_run "the block has no port to time"
  }

  if {$side eq "constraints"} {
    set lines [list "# [file tail $constraints_table] : $mode-mode slacks of the routed block under $sdc, written by scripts/check_views.tcl"]
    lappend lines "# block setup hold, then port direction setup hold, in ps"
    lappend lines "block $block_slacks"
    dict for {name row} $slacks {
      lappend lines "port $name $row"
    }
    set channel [open $constraints_table w]
    puts $channel [join $lines \n]
    close $channel
    puts "check_views: [dict size $slacks] ports at $corner under $sdc written to $constraints_table"
    exit 0
  }

  # Slacks under the committed SDC
  set committed {}
  foreach line [split [read [set channel [open [need_file $constraints_table]]]] \n] {
    if {[regexp {^block (\S+) (\S+)$} $line -> setup hold]} {
      set committed_block [list $setup $hold]
    } elseif {[regexp {^port (\S+) (\S+) (\S+) (\S+)$} $line -> name direction setup hold]} {
      dict set committed $name [list $direction $setup $hold]
    } elseif {![string match "#*" $line] && [string trim $line] ne ""} {
      fail_to_run "unparsed line in $constraints_table: $line"
    }
  }
  close $channel
  if {![info exists committed_block] || [dict size $committed] == 0} {
    fail_to_run "$constraints_table holds no block or no port"
  }

  set failures {}
  set lines [list "# views_${corner}_${mode}_sdc.txt : $mode SDC view read back against the committed SDC, written by scripts/check_views.tcl"]
  lappend lines "view $sdc" "committed slacks $constraints_table"

  # Text of the view
  set text [string map {"\\\n" " "} [read [set channel [open $sdc]]]]
  close $channel
  set text_failures {}
  set delays 0
  set counted_from_edge {}
  set references {}
  foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {^\s*source\s} $line] || [regexp {(?:^|[\s\{\["])/\w} $line]} {
      lappend text_failures "view names a file: [string range [string trim $line] 0 100]"
    }
    if {![regexp {^\s*set_(input|output)_delay\s} $line]} {
      continue
    }
    incr delays
    if {[regexp {\s-reference_pin\s+\[get_pins\s+(?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced bare]} {
      dict incr references [string trim "$braced$bare"]
    } else {
      set braced ""
      set bare ""
      regexp {\[get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced bare
      lappend counted_from_edge "$braced$bare"
    }
  }
  if {$delays == 0} {
    fail_to_run "$sdc sets no port delay"
  }
  if {[llength $counted_from_edge]} {
    set message "[llength $counted_from_edge] of $delays port delays count from the clock edge, not from a register clock pin"
    set ports [lsearch -all -inline -not -exact [lsort -unique $counted_from_edge] ""]
    if {[llength $ports]} {
      append message ", on ports such as [lrange $ports 0 2]"
    }
    lappend text_failures $message
  }

  # Registers that the budgets count from, with their clock arrival here
  dict for {pin count} $references {
    set object [get_pins -quiet $pin]
    if {[llength $object] != 1} {
      fail_to_run "$sdc names a reference pin $pin that the block does not have"
    }
    set early [format %.2f [get_property $object arrival_min_rise]]
    set late  [format %.2f [get_property $object arrival_max_rise]]
    lappend lines "reference $pin $early $late $count"
  }

  # Block and port slacks
  set worst_difference 0.0
  foreach check {setup hold} ours $block_slacks theirs $committed_block {
    set difference [expr {abs($ours - $theirs)}]
    set worst_difference [expr {max($worst_difference, $difference)}]
    lappend lines [format "block %-5s %10s, committed SDC %10s" $check $ours $theirs]
    if {$difference > $sdc_tolerance_ps} {
      lappend failures [format "block %s slack differs by %.2f ps" $check $difference]
    }
  }
  lappend lines [format "%-20s %-6s %10s %10s %10s %10s" port dir setup hold view_setup view_hold]
  set compared 0
  dict for {name row} $committed {
    lassign $row direction setup hold
    if {![dict exists $slacks $name]} {
      lappend failures "$name: not a port of the block"
      continue
    }
    lassign [dict get $slacks $name] view_direction view_setup view_hold
    set marks {}
    foreach check {setup hold} theirs [list $setup $hold] ours [list $view_setup $view_hold] {
      if {$theirs eq "none" && $ours eq "none"} {
        continue
      }
      if {$theirs eq "none" || $ours eq "none"} {
        lappend marks "$check path only [expr {$theirs eq "none" ? "under the view" : "under the committed SDC"}]"
        continue
      }
      incr compared
      set difference [expr {abs($ours - $theirs)}]
      set worst_difference [expr {max($worst_difference, $difference)}]
      if {$difference > $sdc_tolerance_ps} {
        lappend marks [format "%s differs by %.2f ps" $check $difference]
      }
    }
    set line [format "%-20s %-6s %10s %10s %10s %10s" $name $direction $setup $hold $view_setup $view_hold]
    if {[llength $marks]} {
      lappend failures "$name: [join $marks {, }]"
      append line "  FAIL"
    }
    lappend lines $line
  }
  if {$compared == 0} {
    fail_to_run "no port slack was compared"
  }

  lappend lines [format "compared %d port slacks and the block's, largest difference %.2f ps, tolerance %.1f ps" \
    $compared $worst_difference $sdc_tolerance_ps]
  lappend failures {*}$text_failures
  foreach failure $failures {
    lappend lines "FAIL  $failure"
  }
  lappend lines [expr {[llength $failures] ? "VIEWS FAIL" : "VIEWS PASS"}]

  set channel [open $report_dir/views_${corner}_${mode}_sdc.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join [lrange $lines end-[expr {min([llength $failures], 20) + 1}] end] \n]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# ============================================================================
# Flat side
# ============================================================================
if {$side eq "flat"} {
  read_db [need_file [setting FINAL_ODB]]
  foreach lib [setting VIEW_LIBS] {
    read_liberty [need_file $lib]
  }
  read_spef [need_file $view_dir/${design}_$corner.spef]
  set ::clock_tree_built 1
  boundary_constraints flat
  set_clock_latency -source 0 [all_clocks]
  if {![regexp -line {^\s*set_timing_derate} $sdc_text]} {
    fail_to_run "$view_sdc sets no derate"
  }
  set derated [port_slacks]

  # The timing model leaves the derates out, so the model side is compared
  # with the slacks below and the derated ones are reported beside them.
  unset_timing_derate
  set plain [port_slacks]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lines [list "# views_${corner}_flat.txt : port slacks of the routed block, written by scripts/check_views.tcl"]
  lappend lines "# port direction setup hold, then setup and hold with the derates of the SDC"
  lappend lines [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  dict for {name row} $plain {
    lappend lines "port $name $row [lrange [dict get $derated $name] 1 2]"
  }
  foreach {match name} [regexp -all -inline -line {^\s*set_(?:max_delay|false_path)\s.*-(?:from|to) \[get_ports (\w+)\]} $sdc_text] {
    lappend lines "exception $name"
  }
  set channel [open $flat_table w]
  puts $channel [join $lines \n]
  close $channel
  puts "check_views: [dict size $plain] ports of the routed block at $corner written to $flat_table"
  exit 0
}

# ============================================================================
# Model side
# ============================================================================
set lef      [setting CHECK_VIEW_LEF $view_dir/$design.lef]
set liberty  [setting CHECK_VIEW_LIB $view_dir/${design}_$corner.lib]
set liberty_min [setting CHECK_VIEW_MIN_LIB $view_dir/${design}_${corner}_min.lib]
set netlist  $view_dir/$design.v

# Ports of the netlist view
set text [read [set channel [open [need_file $netlist]]]]
close $channel
set start [string first "module $design (" $text]
set header_end [string first ");" $text $start]
if {$start < 0 || $header_end < 0} {
  fail_to_run "$netlist has no module $design"
}
set header [string range $text [expr {$start + [string length "module $design ("]}] [expr {$header_end - 1}]]
set port_names [lsort [split [regsub -all {[\s,]+} [string trim $header] " "] " "]]

set netlist_ports {}
set wrapper_ports {}
foreach line [split [string range $text [expr {$header_end + 2}] end] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction range msb lsb name]} {
    break
  }
  lappend wrapper_ports "$direction $range$name"
  if {$range eq ""} {
    dict set netlist_ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set netlist_ports "$name\[$bit\]" $direction
  }
}
set declared [lsort [lmap port $wrapper_ports {lindex [regsub {\[\d+:\d+\]\s+} $port ""] 1}]]
if {[llength $port_names] == 0 || $port_names ne $declared} {
  fail_to_run "the header and the declarations of $netlist name different ports"
}

# One-instance top
set wrapper $report_dir/views_${corner}_top.v
set channel [open $wrapper w]
puts $channel "// views_${corner}_top.v : one instance of $design, written by scripts/check_views.tcl"
puts $channel "module view_top ([join $port_names {, }]);"
foreach port $wrapper_ports {
  puts $channel "  $port;"
}
puts $channel "  $design u_block ([join [lmap name $port_names {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel

read_lef [need_file [setting TECH_LEF]]
read_lef [need_file $lef]
read_liberty -max [need_file $liberty]
read_liberty -min [need_file $liberty_min]
read_verilog $wrapper
link_design view_top
set ::clock_tree_built 1
boundary_constraints model

set failures {}
set lines [list "# views_${corner}.txt : views read back against the routed block, written by scripts/check_views.tcl"]
lappend lines "lef $lef" "liberty $liberty" "liberty for min analysis $liberty_min" "netlist $netlist"

# ============================================================================
# Outline and pins
# ============================================================================
set flat_text [read [set channel [open [need_file $flat_table]]]]
close $channel
set flat_ports {}
set exception_ports {}
foreach line [split $flat_text \n] {
  if {[regexp {^die (\S+) (\S+)$} $line -> die_width die_height]} {
    continue
  }
  if {[regexp {^exception (\S+)$} $line -> name]} {
    lappend exception_ports $name
    continue
  }
  if {[regexp {^port (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name direction setup hold derated_setup derated_hold]} {
    dict set flat_ports $name [list $direction $setup $hold $derated_setup $derated_hold]
    continue
  }
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    fail_to_run "unparsed line in $flat_table: $line"
  }
}
if {![info exists die_width] || [dict size $flat_ports] == 0} {
  fail_to_run "$flat_table holds no die or no port"
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail_to_run "$lef has no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_width  [expr {double([$master getWidth]) / $dbu}]
set lef_height [expr {double([$master getHeight]) / $dbu}]
if {abs($lef_width - $die_width) > 0.001 || abs($lef_height - $die_height) > 0.001} {
  lappend failures "outline: LEF $lef_width x $lef_height um, die $die_width x $die_height um"
}
lappend lines [format "outline LEF %.3f x %.3f um, die %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]

set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# ============================================================================
# Obstruction
# ============================================================================
# Every layer that the abstract obstructs, and every routing layer up to the
# highest pin's, must be obstructed over the whole outline, so that the level
# above finds no free strip inside the block. Each signal pin must touch the
# outline, where the level above reaches it.
set width  [$master getWidth]
set height [$master getHeight]
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set name [$layer getName]
  set shape [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $covered $name]} {
    set shape [odb::orSet [dict get $covered $name] $shape]
  }
  dict set covered $name $shape
}

set top_level 0
set unreached {}
foreach mterm [$master getMTerms] {
  set touches 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set touches 1
      }
    }
  }
  if {!$touches && [$mterm getSigType] ni {POWER GROUND}} {
    lappend unreached [$mterm getName]
  }
}
if {[llength $unreached]} {
  lappend failures "LEF pins away from the outline: [llength $unreached], [lrange $unreached 0 4]"
}

set required [dict keys $covered]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $required} {
    lappend required [$layer getName]
  }
}
if {$top_level == 0 || [dict size $covered] == 0} {
  fail_to_run "$lef has no pin on a routing layer or no obstruction"
}
set outline [odb::newSetFromRect 0 0 $width $height]
set open_layers {}
foreach name $required {
  if {![dict exists $covered $name]} {
    lappend failures "LEF obstruction: $name not obstructed"
    lappend open_layers $name
    continue
  }
  foreach rect [odb::getRectangles [odb::subtractSet $outline [dict get $covered $name]]] {
    lappend failures [format "LEF obstruction on %s leaves %.3f x %.3f um open at (%.3f, %.3f)" $name \
      [expr {double([$rect dx]) / $dbu}] [expr {double([$rect dy]) / $dbu}] \
      [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}]]
    if {$name ni $open_layers} {
      lappend open_layers $name
    }
  }
}
lappend lines "obstruction [llength $required] layers, [expr {[llength $required] - [llength $open_layers]}] over the whole outline"

set header [read [set channel [open $liberty]] 200]
close $channel
if {![regexp {library \(([^)]+)\)} $header -> library_name]} {
  fail_to_run "$liberty has no library line"
}
set lib_cell [get_lib_cells -quiet $library_name/$design]
if {[llength $lib_cell] != 1} {
  fail_to_run "$liberty holds no single cell $design"
}
set lib_cell [lindex $lib_cell 0]
set lib_pins {}
set members [$lib_cell liberty_port_iterator]
while {[$members has_next]} {
  set port [$members next]
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      set bit [$bits next]
      dict set lib_pins [get_name $bit] [get_property $bit direction]
    }
    $bits finish
  } elseif {![$port is_pwr_gnd]} {
    dict set lib_pins [get_name $port] [get_property $port direction]
  }
}
$members finish

set flat_directions [dict map {name row} $flat_ports {lindex $row 0}]
dict set flat_directions core_clk input
dict set flat_directions apb_clk input
foreach {view pins} [list LEF $lef_pins Liberty $lib_pins netlist $netlist_ports] {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $flat_directions {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned "$name ([dict get $pins $name], block $direction)"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $flat_directions $name]} {
      lappend extra $name
    }
  }
  foreach {what names} [list missing $missing "not on the block" $extra "other direction" $turned] {
    if {[llength $names]} {
      lappend failures "$view pins $what: [llength $names], [lrange $names 0 4]"
    }
  }
  lappend lines "pins $view [dict size $pins], block [dict size $flat_directions]"
}

# ============================================================================
# Port slacks
# ============================================================================
set compared 0
set unjudged {}
set worst_difference 0.0
set derate_share {setup 0.0 hold 0.0}
lappend lines [format "%-20s %-6s %10s %10s %10s %10s %10s %10s" port dir setup hold view_setup view_hold \
  ocv_setup ocv_hold]
dict for {name row} [port_slacks] {
  if {![dict exists $flat_ports $name]} {
    continue
  }
  lassign [dict get $flat_ports $name] direction flat_setup flat_hold derated_setup derated_hold
  lassign $row view_direction view_setup view_hold
  set marks {}
  foreach check {setup hold} flat [list $flat_setup $flat_hold] view [list $view_setup $view_hold] \
      derated [list $derated_setup $derated_hold] {
    if {$flat eq "none" && $view eq "none"} {
      continue
    }
    if {$flat eq "none" || $view eq "none"} {
      lappend marks "$check path only in the [expr {$flat eq "none" ? "view" : "block"}]"
      continue
    }
    set difference [expr {abs($view - $flat)}]
    if {[regsub {\[\d+\]$} $name ""] ni $exception_ports} {
      incr compared
      set worst_difference [expr {max($worst_difference, $difference)}]
    }
    if {$difference > $tolerance_ps} {
      lappend marks [format "%s differs by %.2f ps" $check $difference]
    }
    if {$derated ne "none" && [regsub {\[\d+\]$} $name ""] ni $exception_ports} {
      dict set derate_share $check [expr {max([dict get $derate_share $check], $view - $derated)}]
    }
  }
  set line [format "%-20s %-6s %10s %10s %10s %10s %10s %10s" $name $direction $flat_setup $flat_hold \
    $view_setup $view_hold $derated_setup $derated_hold]
  if {[regsub {\[\d+\]$} $name ""] in $exception_ports && [llength $marks]} {
    lappend unjudged "$name: [join $marks {, }]"
    append line "  not judged"
  } elseif {[llength $marks]} {
    lappend failures "$name: [join $marks {, }]"
    append line "  FAIL"
  }
  lappend lines $line
}
if {$compared == 0} {
  fail_to_run "no port slack was compared"
}

# ============================================================================
# Verdict
# ============================================================================
lappend lines [format "compared %d slacks, largest difference %.2f ps, tolerance %.1f ps" \
  $compared $worst_difference $tolerance_ps]
lappend lines [format "derates left out of the view: up to %.2f ps of setup slack and %.2f ps of hold slack" \
  [dict get $derate_share setup] [dict get $derate_share hold]]
# An exception of the SDC on a port's paths, such as a max delay that
# ignores clock latency, has no Liberty form. A port that differs under one
# is listed, not judged.
foreach port $unjudged {
  lappend lines "not judged, an exception of the SDC on the port: $port"
}
foreach failure $failures {
  lappend lines "FAIL  $failure"
}
lappend lines [expr {[llength $failures] ? "VIEWS FAIL" : "VIEWS PASS"}]

set channel [open $report_dir/views_$corner.txt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines end-[expr {min([llength $failures], 20) + [llength $unjudged] + 2}] end] \n]

exit [expr {[llength $failures] ? 1 : 0}]
