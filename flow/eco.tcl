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
# Every cell that the repair adds, resizes or moves has its nets routed
# again. Pin swaps, cloning and buffer removal would change nets without
# leaving such a mark, so they are left out.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
remove_fillers
global_route -start_incremental

set options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
if {"setup" in $::env(ECO_CHECKS)} {
  repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) {*}$options
}
if {"hold" in $::env(ECO_CHECKS)} {
  repair_timing -hold -hold_margin $::env(BACKEND_HOLD_MARGIN) -setup_margin $::env(BACKEND_SETUP_MARGIN) {*}$options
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

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lappend lines [format "%-10s %d cells added, resized or moved, %d nets rerouted" $round $changed [dict size $touched]]

# ============================================================================
# Route
# ============================================================================
# A routed neighbour of a patch can lose its pin access (DRT-1231). The
# second attempt also reroutes every net of the cells within
# ECO_NEIGHBOUR_UM of a changed cell.
set route_options [list \
  -output_drc $::env(RESULT_DIR)/reports/${round}_drc.rpt \
  -verbose 1]
set_thread_count $::env(DROUTE_THREADS)
if {[catch {detailed_route {*}$route_options} message]} {
  puts "eco: detailed route stopped ($message), rerouting the neighbours of the patch"
  set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq $now} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr neighbours
        }
      }
      break
    }
  }
  puts "eco: $neighbours neighbouring nets rerouted"
  detailed_route {*}$route_options
}
set violations [drt::detailed_route_num_drvs]
set_thread_count $::env(THREADS)

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_OUTPUT)

# ============================================================================
# Reports
# ============================================================================
read_extracted $::env(RESULT_DIR)/${round}_after.spef
lappend lines {*}[report_slack after]
lappend lines [format "%-10s %-5s %-2s  wns %9.2f ps" after hold ss [sta::worst_slack -min -scene ss]]
lappend lines "drc        $violations violations after detailed route"
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report $round.txt $lines
foreach line $lines {
  puts $line
}
