# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
source [file dirname [info script]]/common_be.tcl

# One round for each mode: shift-mode hold first, then setup and hold in func,
# each from the database the round before it wrote
set round $::env(ECO_NAME)
load_design $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(ECO_SDC)
read_extracted $::env(RESULT_DIR)/${round}_before.spef

set block [ord::get_db_block]
set lines [report_slack before]
lappend lines [format "%-10s %-5s %-2s  wns %9.2f ps" before hold ss [sta::worst_slack -min -scene ss]]

# ============================================================================
# Repair
# ============================================================================
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers

set options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
if {"setup" in $::env(ECO_CHECKS)} {
  repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) {*}$options
}
if {"hold" in $::env(ECO_CHECKS)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(BACKEND_SETUP_MARGIN) {*}$options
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

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
lappend lines [format "%-10s %d cells added, resized or moved" $round $changed]

# ============================================================================
# Route
# ============================================================================
# In a new session detailed route starts again from the guides of every net
# and took the routed wires for obstacles (1.5 million markers at 90% of its
# first pass), so the routing round removes every signal wire and routes the
# whole block again. The round before it leaves its changes unrouted.
set violations "not routed"
if {$::env(ECO_ROUTE)} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  pin_access
  global_route \
    -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(RESULT_DIR)/reports/${round}_congestion.rpt

  set_thread_count $::env(DROUTE_THREADS)
  detailed_route \
    -output_drc $::env(RESULT_DIR)/reports/${round}_drc.rpt \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set_thread_count $::env(THREADS)

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

write_db $::env(ECO_OUTPUT)

# ============================================================================
# Reports
# ============================================================================
# An unrouted round is timed on the parasitics it read, and its new nets on
# none
if {$::env(ECO_ROUTE)} {
  read_extracted $::env(RESULT_DIR)/${round}_after.spef
}
lappend lines {*}[report_slack after]
lappend lines [format "%-10s %-5s %-2s  wns %9.2f ps" after hold ss [sta::worst_slack -min -scene ss]]
lappend lines "drc        $violations violations after detailed route"
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report $round.txt $lines
foreach line $lines {
  puts $line
}
