# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
source [file dirname [info script]]/common_be.tcl

load_design $::env(RESULT_DIR)/route.odb
read_constraints
read_extracted $::env(RESULT_DIR)/eco_before.spef

set block [ord::get_db_block]
set lines [report_slack before]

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
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) {*}$options
repair_timing -hold -hold_margin $::env(BACKEND_HOLD_MARGIN) -setup_margin $::env(BACKEND_SETUP_MARGIN) {*}$options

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
lappend lines [format "eco        %d cells added, resized or moved, %d nets rerouted" $changed [dict size $touched]]

# ============================================================================
# Route
# ============================================================================
# A routed neighbour of a patch can lose its pin access (DRT-1231). The
# second attempt routes every net again from the kept guides.
set route_options [list \
  -output_drc $::env(RESULT_DIR)/reports/eco_drc.rpt \
  -verbose 1]
set_thread_count $::env(DROUTE_THREADS)
if {[catch {detailed_route {*}$route_options} message]} {
  puts "eco: detailed route stopped ($message), routing every net again"
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_options
}
set violations [drt::detailed_route_num_drvs]
set_thread_count $::env(THREADS)

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULT_DIR)/eco.odb

# ============================================================================
# Reports
# ============================================================================
read_extracted $::env(RESULT_DIR)/eco_after.spef
lappend lines {*}[report_slack after]
lappend lines "drc        $violations violations after detailed route"
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report eco.txt $lines
foreach line $lines {
  puts $line
}
