# ============================================================================
# report_lane_paths.tcl : worst setup path into each lane's bit-slice registers
# ============================================================================
source [file dirname [info script]]/../flow/common_be.tcl

proc fail_to_run {message} {
  puts "report_lane_paths: cannot run: $message"
  exit 2
}

set result_dir $::env(RESULT_DIR)
set csv_path   $result_dir/bitslice_assigned.csv
set spef       $result_dir/final.spef
set report_dir $result_dir/reports
if {[info exists ::env(CHECK_REPORT_DIR)] && $::env(CHECK_REPORT_DIR) ne ""} {
  set report_dir $::env(CHECK_REPORT_DIR)
}
foreach input [list $::env(FINAL_ODB) $csv_path $spef] {
  if {![file isfile $input]} {
    fail_to_run "$input is missing"
  }
}

# ============================================================================
# Registers by lane
# ============================================================================
set channel [open $csv_path]
gets $channel
set lanes [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name lane
  dict lappend lanes $lane $name
}
close $channel
if {[dict size $lanes] == 0} {
  fail_to_run "$csv_path holds no register"
}

# ============================================================================
# Timing
# ============================================================================
# The final database with the SPEF that finish extracted from it, at SS
load_design $::env(FINAL_ODB)
read_constraints
read_spef -corner ss $spef
read_spef -corner ff $spef

set lines [list "# lane_paths.txt : worst setup path at SS into each lane's bit-slice registers, written by scripts/report_lane_paths.tcl"]
lappend lines "database $::env(FINAL_ODB)" "parasitics $spef"
foreach lane [lsort -integer [dict keys $lanes]] {
  set pins {}
  foreach name [dict get $lanes $lane] {
    set pin [get_pins -quiet "$name/D"]
    if {$pin eq ""} {
      fail_to_run "register $name of lane $lane has no D pin in the database"
    }
    lappend pins $pin
  }
  set path [lindex [find_timing_paths -path_delay max -scenes ss -to $pins] 0]
  if {$path eq ""} {
    fail_to_run "no setup path ends at a bit-slice register of lane $lane"
  }
  set slack [expr {[get_property $path slack]}]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  lappend lines [format "lane %s  setup ss  slack %8.2f ps  %s -> %s  (%d registers)" \
    $lane $slack $start $end [llength $pins]]
  sta::redirect_string_begin
  report_checks -path_delay max -scenes ss -to $pins -format full_clock_expanded -fields {fanout cap slew} -digits 1
  lappend lines [sta::redirect_string_end]
}

file mkdir $report_dir
set channel [open $report_dir/lane_paths.txt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 2] \n]
foreach line $lines {
  if {[string match "lane *" $line]} {
    puts $line
  }
}
