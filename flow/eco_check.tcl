# ============================================================================
# eco_check.tcl : router check of the spliced ECO layout
# ============================================================================
# The session reads the spliced DEF afresh. A second check_drc in the ECO's
# own session checks the wires that its first one read, not the ones spliced
# since.
set_thread_count $::env(DROUTE_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $::env(CHECK_NETS)]
set routed_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set routed_nets $name 1
}
close $channel

proc read_markers {path} {
  set markers {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      lappend markers [list [string map {" " _} $type] {} {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      lset markers end 1 [lsort [regexp -all -inline {\S+} $sources]]
    } elseif {[regexp {^\s*bbox = \(([^,]+),([^)]+)\) - \(([^,]+),([^)]+)\)} $line -> x1 y1 x2 y2]} {
      lset markers end 2 [lmap value [list $x1 $y1 $x2 $y2] {string trim $value}]
    }
  }
  close $channel
  return $markers
}

# ============================================================================
# Check
# ============================================================================
# The checker also reports markers at the edges of its tiles that a check of
# the same place alone does not repeat. Each marker that names a routed net
# is checked again in a window of 3 um around it, and only a repeated one
# counts.
drt::check_drc -output_file $::env(CHECK_REPORT)
set markers [read_markers $::env(CHECK_REPORT)]
set window [expr {round(1.5 * $dbu)}]
set candidates 0
set confirmed {}
foreach marker $markers {
  lassign $marker type sources box
  set on_routed 0
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && [dict exists $routed_nets $name]} {
      set on_routed 1
    }
  }
  if {!$on_routed} {
    continue
  }
  incr candidates
  lassign $box x1 y1 x2 y2
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set window_report [file rootname $::env(CHECK_REPORT)]_window.rpt
  drt::check_drc -box [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]] \
    -output_file $window_report
  foreach repeat [read_markers $window_report] {
    if {[lindex $repeat 0] eq $type && [lindex $repeat 1] eq $sources} {
      lappend confirmed $marker
      break
    }
  }
}

set channel [open $::env(CHECK_RESULT) w]
puts $channel "markers [llength $markers]"
puts $channel "candidates $candidates"
foreach marker $confirmed {
  puts $channel "confirmed [lindex $marker 0] [join [lindex $marker 2] ,] [join [lindex $marker 1]]"
}
close $channel
