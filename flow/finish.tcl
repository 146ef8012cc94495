# ============================================================================
# finish.tcl : fill, final database, DEF and netlist
# ============================================================================
source [file dirname [info script]]/common_be.tcl

load_design $::env(FINISH_INPUT)

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================
# Decap first where it fits, filler in the gaps left. A database that the ECO
# stage already filled takes none.
filler_placement $::env(FILL_CELLS)
check_placement

# global_connect passes over dont-touch cells, which left the APB clock's
# delay buffers without supply pins. The mark is lifted around it and set
# again, so that the spare cells keep it in the final database.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "finish: [llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}

# ============================================================================
# Final database
# ============================================================================
write_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)

# Cells without a timing view (taps, decap, fill) stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FINAL_NETLIST)

# ============================================================================
# Reports
# ============================================================================
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $master -> kind]} {
    dict incr counts $kind
  } else {
    dict incr counts cells
  }
}

# Extraction drops the router's patches, so it follows the writes above.
# The constraints come after the SPEF, so that the port budgets count from
# the routed tree, and the SPEF is read again after them for the loads.
write_extracted $::env(RESULT_DIR)/final.spef
read_input_parasitics $::env(RESULT_DIR)/final.spef {
  read_constraints
}
set lines [report_slack final]
dict for {kind count} $counts {
  lappend lines [format "%-10s %d instances" [string tolower $kind] $count]
}
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report finish.txt $lines
foreach line $lines {
  puts $line
}
