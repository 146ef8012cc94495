# ============================================================================
# droute.tcl : detailed route and its DRC report
# ============================================================================
source [file dirname [info script]]/common_be.tcl

load_design $::env(RESULT_DIR)/groute.odb
set_thread_count $::env(DROUTE_THREADS)

set reports $::env(RESULT_DIR)/reports
file mkdir $reports

if {![grt::have_routes]} {
  error "droute: groute.odb holds no global route"
}

# ============================================================================
# Detailed route
# ============================================================================
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc $reports/droute_drc.rpt \
  -output_maze $::env(RESULT_DIR)/logs/droute_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

set violations [drt::detailed_route_num_drvs]

# ============================================================================
# Reports
# ============================================================================
set lines {}
lappend lines "drc        $violations violations after detailed route"
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report droute.txt $lines
foreach line $lines {
  puts $line
}

write_db $::env(RESULT_DIR)/route.odb

# Parasitics of the routed block for the ECO, after the database is written
write_extracted $::env(RESULT_DIR)/route.spef
