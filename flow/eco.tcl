# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
source [file dirname [info script]]/common_be.tcl

# One round for each mode: shift-mode hold first, then setup and hold in func,
# each from the database the round before it wrote
set round $::env(ECO_NAME)
set route $::env(ECO_ROUTE)
if {$route ni {none changed all}} {
  error "eco: ECO_ROUTE is '$route', not none, changed or all"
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
  repair_design -slew_margin $::env(BACKEND_SLEW_MARGIN) -cap_margin $::env(BACKEND_CAP_MARGIN)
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
check_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
lappend lines [format "%-10s %d cells added, resized or moved" $round [llength $changed]]

# Nets on a changed cell lose their wires, and the incremental global route
# gives them guides
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
if {$route ne "all"} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  global_route -end_incremental -congestion_report_file $::env(RESULT_DIR)/reports/${round}_congestion.rpt
}
lappend lines [format "%-10s %d nets on changed cells, %d wires removed" $round [dict size $touched] $removed]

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
set_thread_count $::env(THREADS)

if {$route ne "none"} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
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
lappend lines "drc        $violations violations after detailed route"
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report $round.txt $lines
foreach line $lines {
  puts $line
}
