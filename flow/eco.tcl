# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
set script_dir [file dirname [info script]]
source $script_dir/common_be.tcl
source $script_dir/eco_wires.tcl

# One round for each mode: shift-mode hold first, then setup and hold in func,
# each from the database the round before it wrote
set round $::env(ECO_NAME)
set route $::env(ECO_ROUTE)
if {$route ni {none changed all patch}} {
  error "eco: ECO_ROUTE is '$route', not none, changed, all or patch"
}
load_design $::env(ECO_INPUT)

# The input's parasitics come from the SPEF that its own stage wrote after
# the database. Extraction in this session would strip the router's patch
# wires from the database that this round writes.
read_input_parasitics $::env(ECO_SPEF) {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
}

set block [ord::get_db_block]
set lines [report_slack before]
lappend lines [format "%-10s %-5s %-2s  wns %9.2f ps" before hold ss [sta::worst_slack -min -scene ss]]

# Hold slack at FF of every endpoint in ps, with the cells and nets of its
# worst path
proc endpoint_hold {block} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 10000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $slacks $name] && [lindex [dict get $slacks $name] 0] <= $slack} {
      continue
    }
    set objects {}
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        lappend objects "cell [[$iterm getInst] getName]"
        set net [$iterm getNet]
      } else {
        set bterm [$block findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL"} {
          error "eco: no cell or port pin for [get_full_name $pin]"
        }
        set net [$bterm getNet]
      }
      if {$net ne "NULL"} {
        lappend objects "net [$net getName]"
      }
    }
    dict set slacks $name [list $slack [lsort -unique $objects] [endpoint_class $pin]]
  }
  return $slacks
}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  set port_name [get_name [$pin port]]
  if {$port_name eq "SI" || ([$inst getName] eq "scan_lockup" && $port_name eq "D")} {
    return scan
  }
  return functional
}
if {$route ne "none"} {
  set hold_before [endpoint_hold $block]
}
set patch_dir $::env(RESULT_DIR)/${round}_patch
if {$route eq "patch"} {
  file mkdir $patch_dir
  write_def $patch_dir/before.def
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ============================================================================
# Repair
# ============================================================================
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Nets that an earlier unrouted round left without wires
set unrouted_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted_nets
  }
}
remove_fillers
if {$route ne "all"} {
  global_route -start_incremental
}

set options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
if {"setup" in $::env(ECO_CHECKS)} {
  # Global route's estimate left one 26-sink net of 50 um at 0.376 ns of slew
  # once extracted, over the 0.32 ns limit, so slew and capacitance are
  # repaired again on the routed wires
  repair_design -slew_margin $::env(BACKEND_SLEW_MARGIN) -cap_margin $::env(BACKEND_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) {*}$options
}
if {"hold" in $::env(ECO_CHECKS)} {
  repair_hold $::env(ECO_HOLD_MARGIN) {*}$options

  # Under the incremental global route, the resizer could not build the
  # route of a net that hold repair had split (RSZ-0074), so a round routed
  # that way leaves slew and capacitance to the func round's repair_design,
  # which runs ahead of its setup repair
  if {$route eq "all"} {
    repair_design -slew_margin $::env(BACKEND_SLEW_MARGIN) -cap_margin $::env(BACKEND_CAP_MARGIN)
  }
}

# New and moved cells are kept off the clock wires on M1 and M2, where the
# leaves come down to the flops. Held as special wires in the patch route,
# a clock wire over a new cell's pins would leave markers that the router
# cannot clear. Each blockage takes a site more on either side. An unrouted
# round does the same, since a later round routes its nets.
set blockages {}
if {$route in {none patch}} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach box [shape_boxes [wire_shapes $net]] {
      lassign $box layer x1 y1 x2 y2
      if {$layer in {M1 M2}} {
        lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $site_width}] $y1 [expr {$x2 + $site_width}] $y2]
      }
    }
  }
  lappend lines [format "%-10s %d placement blockages over clock wires on M1 and M2" $round [llength $blockages]]
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement

# Pins and obstructions on the routing and cut layers of a master
proc routing_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [footprint_box [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [footprint_box OBS $box]
  }
  return [lsort [lsearch -all -inline -not $shapes {}]]
}

proc footprint_box {owner box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
    return {}
  }
  return [list $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A threshold swap in place keeps every pin and obstruction of the kit's
# flavours (they differ in the implant layer only), so its nets keep their
# wires. Such cells still count as changed for the hold comparison.
set changed {}
set moved {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set now [list [$master getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend changed $inst
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [lrange $now 1 2]} {
    set old_master [[$block getDataBase] findMaster [lindex [dict get $before $name] 0]]
    if {[routing_footprint $old_master] eq [routing_footprint $master]} {
      incr swapped
      continue
    }
  }
  lappend moved $inst
}
lappend lines [format "%-10s %d cells added, resized or moved, %d more swapped in place" $round [llength $moved] $swapped]
puts [lindex $lines end]

# Cells that this round placed or moved, for a later round that routes the
# nets this one leaves unrouted
if {$route eq "none"} {
  set channel [open [file rootname $::env(ECO_OUTPUT)].moved w]
  foreach inst $moved {
    puts $channel [$inst getName]
  }
  close $channel
}

# Nets on a moved cell lose their wires, and the incremental global route
# gives them guides
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Kept nets with wires on M1 or M2 over a cell that this round or the
# unrouted round before it placed or moved are rerouted too. The router
# could not clear them from the cell's pins while they are held. A clock
# net over a moved cell is only counted, since the blockages above should
# leave none. Unchanged cells on the unrouted nets need no room, because
# the kept wires around them were clean before.
proc footprints {insts site_width row_height} {
  set footprints [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set footprint [list [expr {[$box xMin] - $site_width / 2}] [$box yMin] [expr {[$box xMax] + $site_width / 2}] [$box yMax]]
    for {set row [expr {[$box yMin] / $row_height}]} {$row <= [$box yMax] / $row_height} {incr row} {
      dict lappend footprints $row $footprint
    }
  }
  return $footprints
}

proc crosses {net footprints row_height} {
  foreach box [shape_boxes [wire_shapes $net]] {
    lassign $box layer x1 y1 x2 y2
    if {$layer ni {M1 M2}} {
      continue
    }
    for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
      if {![dict exists $footprints $row]} {
        continue
      }
      foreach footprint [dict get $footprints $row] {
        lassign $footprint fx1 fy1 fx2 fy2
        if {$x1 < $fx2 && $fx1 < $x2 && $y1 < $fy2 && $fy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

set rerouted $touched
if {$route eq "patch"} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set patch_cells $moved
  set earlier_list [file rootname $::env(ECO_INPUT)].moved
  if {[file exists $earlier_list]} {
    set channel [open $earlier_list]
    foreach name [split [string trim [read $channel]] \n] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && $inst ni $patch_cells} {
        lappend patch_cells $inst
      }
    }
    close $channel
  } elseif {$unrouted_nets > 0} {
    error "eco: $earlier_list is missing, so the cells that the unrouted round moved are unknown"
  }
  set changed_footprints [footprints $moved $site_width $row_height]
  set patch_footprints [footprints $patch_cells $site_width $row_height]
  set clock_crossings 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_crossings [crosses $net $changed_footprints $row_height]
    } elseif {[crosses $net $patch_footprints $row_height]} {
      dict set rerouted [$net getName] $net
    }
  }
  lappend lines [format "%-10s %d kept nets with wires on M1 or M2 over %d cells moved in this round or the one before" \
                   $round [expr {[dict size $rerouted] - [dict size $touched]}] [llength $patch_cells]]
  lappend lines [format "%-10s %d clock nets with wires on M1 or M2 over moved cells" $round $clock_crossings]
  puts [join [lrange $lines end-1 end] \n]
}

set removed 0
if {$route ne "all"} {
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }

  # The end of the incremental global route destroys the wires of every net
  # that it routes again, and that includes each net on a cell swapped in
  # place. The kept wires are therefore detached around it.
  set kept_wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      $wire detach
      lappend kept_wires $net $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(RESULT_DIR)/reports/${round}_congestion.rpt
  foreach {net wire} $kept_wires {
    $wire attach $net
  }
}
lappend lines [format "%-10s %d nets on moved cells, %d wires removed" $round [dict size $touched] $removed]
puts [lindex $lines end]

# ============================================================================
# Route
# ============================================================================
set violations "not routed"
set_thread_count $::env(DROUTE_THREADS)

# Changed nets only. The router keeps every net that still has wires through
# its first three passes, and may rip one up in later passes to clear a
# marker. Pin access was never computed for such a net, so the router can
# stop on DRT-1231, whose pin only the log names. That net's wires are then
# removed and the route starts again.
if {$route eq "changed"} {
  set route_log $::env(RESULT_DIR)/reports/${round}_droute.log
  set retries 0
  while {[catch {tee -file $route_log [list detailed_route -output_drc $::env(RESULT_DIR)/reports/${round}_drc.rpt \
                                         -verbose 1]} message]} {
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error $message
    }
    if {[incr retries] > $::env(ECO_ROUTE_RETRIES)} {
      error "eco: detailed route stopped on DRT-1231 more than $::env(ECO_ROUTE_RETRIES) times"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin_name, which is not in the block"
    }
    set net [[$inst findITerm [string range $pin_name $slash+1 end]] getNet]
    if {[$net getWire] eq "NULL"} {
      error "eco: DRT-1231 on $pin_name, whose net has no wires to remove"
    }
    odb::dbWire_destroy [$net getWire]
    lappend lines [format "%-10s DRT-1231 on %s, wires of %s removed" $round $pin_name [$net getName]]
  }
  set violations [drt::detailed_route_num_drvs]
}

# Whole block. In a new session the router would start again from the guides
# of every net and take the routed wires for obstacles, so every signal wire
# is removed first.
if {$route eq "all"} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_thread_count $::env(THREADS)
  pin_access
  global_route \
    -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(RESULT_DIR)/reports/${round}_congestion.rpt
  set_thread_count $::env(DROUTE_THREADS)
  detailed_route \
    -output_drc $::env(RESULT_DIR)/reports/${round}_drc.rpt \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
}

# Changed nets in a scratch session, with every other net held as special
# wires, then spliced back. The router there does not check corner spacing
# against the held wires, so the spliced layout is checked again with every
# net in place. Held nets named in a marker of either check lose their
# wires in this database and the scratch route starts again.
proc release_nets {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {$route eq "patch"} {
  set attempt 0
  set released 0
  while 1 {
    set to_route [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set to_route [$net getName] $net
      }
    }
    set channel [open $patch_dir/nets.txt w]
    puts $channel [join [dict keys $to_route] \n]
    close $channel
    write_def $patch_dir/patched.def

    set ::env(PATCH_DEF)        $patch_dir/patched.def
    set ::env(PATCH_NETS)       $patch_dir/nets.txt
    set ::env(PATCH_OUTPUT)     $patch_dir/routed.def
    set ::env(PATCH_RESULT)     $patch_dir/result.txt
    set ::env(PATCH_REPORT_DIR) $::env(RESULT_DIR)/reports
    set patch_log $::env(RESULT_DIR)/logs/${round}_patch_$attempt.log
    file delete $patch_dir/result.txt
    if {[catch {exec openroad -no_init -no_splash -exit $script_dir/eco_patch.tcl >& $patch_log}]} {
      error "eco: scratch route stopped, see $patch_log"
    }
    foreach report {patch_drc.rpt patch_droute.log} {
      if {[file exists $::env(RESULT_DIR)/reports/$report]} {
        file copy -force $::env(RESULT_DIR)/reports/$report \
          $::env(RESULT_DIR)/reports/${round}_[file rootname $report]_$attempt[file extension $report]
      }
    }
    set culprits {}
    set channel [open $patch_dir/result.txt]
    foreach line [split [read $channel] \n] {
      lassign [regexp -all -inline {\S+} $line] key value
      switch -- $key {
        markers { set violations $value }
        runtime { set patch_time $value }
        culprit { lappend culprits $value }
        named   { set named_markers $value }
        unnamed { set unnamed_markers $value }
      }
    }
    close $channel
    lappend lines [format "%-10s patch route %d: %d nets routed, %d markers (%d naming a held net), %d held nets in or by them, %d s" \
                     $round $attempt [dict size $to_route] $violations $named_markers [llength $culprits] $patch_time]
    puts [lindex $lines end]
    if {$violations != 0} {
      if {[llength $culprits] == 0 || $attempt >= $::env(ECO_ROUTE_RETRIES)} {
        error "eco: patch route $attempt left $violations markers"
      }
      incr attempt
      release_nets $block $culprits
      incr released [llength $culprits]
      continue
    }

    # The DEF reader does not add wires to a net that is in the database, so
    # the wiring comes back through the wire encoder
    exec python3 $script_dir/eco_splice.py splice --routed $patch_dir/routed.def --patched $patch_dir/patched.def \
      --nets $patch_dir/nets.txt --output $patch_dir/spliced.def --wires $patch_dir/wires.txt
    set imported [import_wires $block $patch_dir/wires.txt]

    # Every routed net reaches each of its pins
    set opens 0
    dict for {name net} $to_route {
      if {[$net getWire] eq "NULL"} {
        set open {every pin}
      } else {
        set open [open_terms $net]
      }
      if {[llength $open] > 0 && [incr opens] <= 10} {
        puts "eco: $name leaves [join $open {, }] apart"
      }
    }
    lappend lines [format "%-10s %d nets spliced of %d routed, %d of them open" $round $imported [dict size $to_route] $opens]
    if {$opens > 0} {
      error "eco: $opens spliced nets are open"
    }

    # Check of the spliced layout with every net in place, in a session of
    # its own
    set ::env(CHECK_DEF)    $patch_dir/spliced.def
    set ::env(CHECK_NETS)   $patch_dir/nets.txt
    set ::env(CHECK_REPORT) $::env(RESULT_DIR)/reports/${round}_patch_check_$attempt.rpt
    set ::env(CHECK_RESULT) $patch_dir/check.txt
    set check_log $::env(RESULT_DIR)/logs/${round}_patch_check_$attempt.log
    file delete $patch_dir/check.txt
    if {[catch {exec openroad -no_init -no_splash -exit $script_dir/eco_check.tcl >& $check_log}]} {
      error "eco: check of the spliced layout stopped, see $check_log"
    }
    set confirmed {}
    set channel [open $patch_dir/check.txt]
    foreach line [split [read $channel] \n] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        markers    { set check_markers [lindex $words 1] }
        candidates { set candidates [lindex $words 1] }
        confirmed  { lappend confirmed [list [lindex $words 1] [lrange $words 3 end]] }
      }
    }
    close $channel

    # Held nets in a confirmed marker are routed again. Clock nets stay.
    set culprits [dict create]
    set clock_culprits [dict create]
    foreach violation $confirmed {
      foreach source [lindex $violation 1] {
        if {![regexp {^net:(.+)$} $source -> name] || [dict exists $to_route $name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getSigType] eq "CLOCK"} {
          dict set clock_culprits $name 1
        } else {
          dict set culprits $name 1
        }
      }
    }
    lappend lines [format "%-10s patch check %d: %d markers, %d on routed nets, %d of them repeated alone, %d held and %d clock nets in those" \
                     $round $attempt $check_markers $candidates [llength $confirmed] [dict size $culprits] [dict size $clock_culprits]]
    puts [lindex $lines end]
    if {[llength $confirmed] == 0} {
      break
    }
    if {[dict size $culprits] == 0 || [dict size $clock_culprits] > 0 || $attempt >= $::env(ECO_ROUTE_RETRIES)} {
      error "eco: spliced layout of patch route $attempt has [llength $confirmed] markers, see $::env(CHECK_REPORT)"
    }
    incr attempt
    release_nets $block [concat [dict keys $to_route] [dict keys $culprits]]
    incr released [dict size $culprits]
  }
  lappend lines [format "%-10s %d held nets released in %d patch routes" $round $released [expr {$attempt + 1}]]

  set channel [open $patch_dir/rerouted.txt w]
  puts $channel [join [dict keys $to_route] \n]
  close $channel
  set rerouted $to_route
}
set_thread_count $::env(THREADS)

if {$route ne "none"} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# Every net that was not routed again keeps its wires exactly
if {$route eq "patch"} {
  write_def $patch_dir/after.def
  if {[catch {exec python3 $script_dir/eco_splice.py compare --before $patch_dir/before.def --after $patch_dir/after.def \
                --rerouted $patch_dir/rerouted.txt --spliced $patch_dir/spliced.def --report $::env(RESULT_DIR)/reports/${round}_wires.txt} message]} {
    error "eco: wires of untouched nets changed or could not be compared\n$message"
  }
  foreach line [split $message \n] {
    if {![string match "  *" $line]} {
      lappend lines $line
    }
  }
}

# The database is written before extraction, which strips the patch wires
write_db $::env(ECO_OUTPUT)

# ============================================================================
# Reports
# ============================================================================
# An unrouted round is timed on the parasitics it read, and its new nets on
# none. Its SPEF serves the next round.
if {$route eq "none"} {
  write_extracted [file rootname $::env(ECO_OUTPUT)].spef
} else {
  read_extracted [file rootname $::env(ECO_OUTPUT)].spef
}
lappend lines {*}[report_slack after]
lappend lines [format "%-10s %-5s %-2s  wns %9.2f ps" after hold ss [sta::worst_slack -min -scene ss]]

# Hold change at FF on endpoints whose worst path, before and after, runs
# through no changed cell and no rerouted net
if {$route ne "none"} {
  set touched_objects [dict create]
  foreach inst $changed {
    dict set touched_objects "cell [$inst getName]" 1
  }
  foreach name [dict keys [expr {$route eq "all" ? $touched : $rerouted}]] {
    dict set touched_objects "net $name" 1
  }
  set deltas [dict create]
  set channel [open $::env(RESULT_DIR)/reports/${round}_hold_endpoints.txt w]
  dict for {name after} [endpoint_hold $block] {
    if {![dict exists $hold_before $name]} {
      continue
    }
    lassign [dict get $hold_before $name] before_slack before_objects
    lassign $after after_slack after_objects class
    set untouched 1
    foreach object [concat $before_objects $after_objects] {
      if {[dict exists $touched_objects $object]} {
        set untouched 0
        break
      }
    }
    puts $channel [format "%-60s %-10s %9.3f %9.3f %s" $name $class $before_slack $after_slack [expr {$untouched ? "untouched" : "touched"}]]
    if {$untouched} {
      dict lappend deltas $class [expr {$after_slack - $before_slack}]
    }
  }
  close $channel
  if {[dict size $deltas] == 0} {
    error "eco: no untouched endpoint to compare"
  }

  # Nearest-rank percentiles ranked from the largest gain, so that p99 is
  # the change that one endpoint in a hundred falls below
  lappend lines [format "%-10s hold ff change on untouched endpoints (ps), after less before" $round]
  lappend lines [format "%-10s %-10s %6s %8s %8s %8s %8s" $round class count p50 p90 p99 worst]
  foreach class {scan functional macro port} {
    if {![dict exists $deltas $class]} {
      lappend lines [format "%-10s %-10s %6d" $round $class 0]
      continue
    }
    set values [lsort -real -decreasing [dict get $deltas $class]]
    set count [llength $values]
    set row [list $round $class $count]
    foreach fraction {0.50 0.90 0.99} {
      lappend row [lindex $values [expr {max(0, int(ceil($fraction * $count)) - 1)}]]
    }
    lappend row [lindex $values end]
    lappend lines [format "%-10s %-10s %6d %8.2f %8.2f %8.2f %8.2f" {*}$row]
  }
}
lappend lines "drc        $violations violations after detailed route"
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report $round.txt $lines
foreach line $lines {
  puts $line
}
