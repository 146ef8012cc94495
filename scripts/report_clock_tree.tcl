# ============================================================================
# report_clock_tree.tcl : clock tree at SS, project's own skew limit
# ============================================================================
# The skew limit is the project's own: core_clk skew at the registers at
# most 10% of the period. A clock without a tree buffer fails as well.
# The database comes from CHECK_ODB or openroad -db, a routed one's parasitics
# from CHECK_SPEF, and the flow's settings (SS_LIBS, FUNC_SDC, PLATFORM_DIR)
# from the environment.

set skew_limit_fraction 0.10
set report_name clock_tree.txt
if {[info exists ::env(CHECK_REPORT_NAME)] && $::env(CHECK_REPORT_NAME) ne ""} {
  set report_name $::env(CHECK_REPORT_NAME)
}

proc fail_to_run {message} {
  puts "report_clock_tree: cannot run: $message"
  puts "CLOCK_TREE ERROR"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
  return $::env($name)
}

# ============================================================================
# Design at SS
# ============================================================================
if {[info exists ::env(THREADS)]} {
  set_thread_count [expr {min(2, $::env(THREADS))}]
} else {
  set_thread_count 2
}

if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb $::env(CHECK_ODB)
  if {![file isfile $odb]} {
    fail_to_run "database $odb is missing"
  }
  read_db $odb
} elseif {[ord::get_db_block] ne "NULL"} {
  set odb "(openroad -db)"
} else {
  fail_to_run "no database: set CHECK_ODB or pass openroad -db"
}
set block [ord::get_db_block]

foreach lib [setting SS_LIBS] {
  read_liberty $lib
}

source [setting PLATFORM_DIR]/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

set ::clock_tree_built 1
source [setting FUNC_SDC]
set_propagated_clock [all_clocks]

# A routed database is timed with its SPEF. Extraction in this session read the
# clock arrivals about 110 ps early on the final database, so it is not offered.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file isfile $::env(CHECK_SPEF)]} {
    fail_to_run "SPEF $::env(CHECK_SPEF) is missing"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  fail_to_run "the database is routed: name its SPEF in CHECK_SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ============================================================================
# Tree buffers
# ============================================================================
# Buffers and inverters reached from the clock port through buffers,
# inverters and clock gates
proc tree_buffers {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -1
  }
  set buffers 0
  set seen [dict create]
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        if {![string match ICG* $master]} {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $buffers
}

# ============================================================================
# Arrivals
# ============================================================================
proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 - - - -}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}

proc number {value} {
  if {$value eq "-"} {
    return $value
  }
  return [format %.1f $value]
}

set lines {}
lappend lines "# $report_name : clock tree at SS, written by scripts/report_clock_tree.tcl"
lappend lines "database   $odb"
lappend lines "parasitics $parasitics"
lappend lines "Arrivals are the late rising-edge arrivals at the clock pins, in ps, with the SDC's derate."
lappend lines [format "%-9s %-7s %6s %8s %8s %8s %8s" clock sinks pins min mean max skew]

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

set failures 0
set checked 0
set slew_lines {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail_to_run "clock $clock_name has [llength $sources] sources"
  }
  set buffers [tree_buffers [get_full_name [lindex $sources 0]]]

  set register_arrivals {}
  set macro_arrivals {}
  set slews {}
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fail_to_run "no arrival at [get_full_name $pin]"
    }
    if {[[[$pin instance] cell] name] in $macro_masters} {
      lappend macro_arrivals $arrival
    } else {
      lappend register_arrivals $arrival
      set slew [get_property $pin slew_max]
      lappend slews $slew
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
    }
  }

  foreach {kind values} [list registers $register_arrivals macros $macro_arrivals] {
    lassign [stats $values] count low mean high skew
    lappend lines [format "%-9s %-7s %6d %8s %8s %8s %8s" $clock_name $kind $count \
      [number $low] [number $mean] [number $high] [number $skew]]
  }
  lassign [stats $slews] count low mean high
  lappend slew_lines [format "%-9s %-7s %6d %8s %8s %8s  %s" $clock_name registers $count \
    [number $low] [number $mean] [number $high] $worst_slew_pin]

  if {[llength $register_arrivals] + [llength $macro_arrivals] == 0} {
    lappend lines "FAIL  $clock_name reaches no register or macro"
    incr failures
  } elseif {$buffers <= 0} {
    lappend lines "FAIL  $clock_name has no tree buffer between its port and its sinks"
    incr failures
  } else {
    lappend lines [format "pass  %s tree of %d buffers and inverters" $clock_name $buffers]
  }

  if {$clock_name eq "core_clk"} {
    set checked 1
    set limit [expr {$skew_limit_fraction * [get_property $clock period]}]
    set skew [lindex [stats $register_arrivals] 4]
    if {$skew eq "-" || $skew > $limit} {
      lappend lines [format "FAIL  core_clk skew at registers %s ps, own limit %.1f ps (10%% of the period)" [number $skew] $limit]
      incr failures
    } else {
      lappend lines [format "pass  core_clk skew at registers %s ps, own limit %.1f ps (10%% of the period)" [number $skew] $limit]
    }
  }
}
if {!$checked} {
  fail_to_run "the SDC defines no core_clk"
}

lappend lines "Clock slew at register clock pins, in ps:"
lappend lines [format "%-9s %-7s %6s %8s %8s %8s  %s" clock sinks pins min mean max "worst pin"]
lappend lines {*}$slew_lines
lappend lines [expr {$failures == 0 ? "CLOCK_TREE PASS" : "CLOCK_TREE FAIL"}]

# ============================================================================
# Report
# ============================================================================
set report_dir [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "build/ut_track_finder"}]/reports
if {[info exists ::env(CHECK_REPORT_DIR)] && $::env(CHECK_REPORT_DIR) ne ""} {
  set report_dir $::env(CHECK_REPORT_DIR)
}
file mkdir $report_dir
set channel [open $report_dir/$report_name w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

exit [expr {$failures == 0 ? 0 : 1}]
