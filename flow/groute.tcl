# ============================================================================
# groute.tcl : global route, repair on routed parasitics, antennas
# ============================================================================
source [file dirname [info script]]/common_be.tcl

load_design $::env(RESULT_DIR)/cts.odb

# The SDC picks the port budgets' reference register from the parasitics it
# finds, and global route takes its clock nets from the SDC's clocks. The
# placement estimate is therefore set before the SDC is read.
estimate_parasitics -placement
read_constraints

set reports $::env(RESULT_DIR)/reports
file mkdir $reports

# ============================================================================
# Global route
# ============================================================================
# Signals stay on M7 and below, M8 and M9 carry the supply mesh
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

pin_access
global_route \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
set lines [report_slack routed]

# ============================================================================
# Repair
# ============================================================================
# Each repair moves cells, so the nets it touched are routed again
repair_design -slew_margin $::env(BACKEND_SLEW_MARGIN) -cap_margin $::env(BACKEND_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) -skip_buffer_removal -verbose
lappend lines {*}[report_slack setup]

# Downsizing left 88 nets over the slew limit in the first trial, and their
# repair after hold cost 15 ps of setup, so slew and setup are repaired
# again before hold
recover_power $::env(POWER_RECOVER_PERCENT)
repair_design -slew_margin $::env(BACKEND_SLEW_MARGIN) -cap_margin $::env(BACKEND_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) -skip_buffer_removal -verbose
lappend lines {*}[report_slack power]

repair_hold_by_class $::env(GROUTE_HOLD_MARGIN) $::env(GROUTE_MACRO_HOLD_MARGIN) -verbose
repair_design -slew_margin $::env(BACKEND_SLEW_MARGIN) -cap_margin $::env(BACKEND_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

check_placement

# ============================================================================
# Antennas
# ============================================================================
# The kit's technology LEF has no antenna rules and the kit no diode, so
# there is nothing to repair. A LEF that brings rules stops the stage.
set ruled_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    lappend ruled_layers [$layer getName]
  }
}
if {[llength $ruled_layers] > 0} {
  error "groute: antenna rules on $ruled_layers, and the flow has no diode for them"
}
lappend lines "antennas   no rules in the technology LEF, repair skipped"

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
lappend lines {*}[report_slack groute]

# Global route stops on any overflow that it cannot remove, so a finished
# stage has none
lappend lines "overflow   none"

report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
report_design_area
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report groute.txt $lines
foreach line $lines {
  puts $line
}

write_db $::env(RESULT_DIR)/groute.odb
