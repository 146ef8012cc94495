# ============================================================================
# report_power.tcl : power by group, leakage and clock gating
# ============================================================================

proc fail_to_run {message} {
  puts "report_power: cannot run: $message"
  puts "POWER_REPORT ERROR"
  exit 2
}

proc fail {message} {
  puts "report_power: $message"
  puts "POWER_REPORT FAIL"
  exit 1
}

set corner $::env(POWER_CORNER)
if {$corner ni {tt ss}} {
  fail_to_run "POWER_CORNER is '$corner', not tt or ss"
}
set report_dir $::env(POWER_REPORT_DIR)
set leakage_file $report_dir/power_leakage_ss.txt
foreach name {POWER_ODB POWER_SPEF} {
  if {![file isfile $::env($name)]} {
    fail_to_run "$name $::env($name) is missing"
  }
}
set activity $::env(POWER_ACTIVITY)
if {$activity ne "none" && ![file isfile $activity]} {
  fail_to_run "activity file $activity is missing; run the sign-off's power check, or set POWER_ACTIVITY=none"
}
file mkdir $report_dir

# ============================================================================
# Design
# ============================================================================
set_thread_count $::env(THREADS)
read_db $::env(POWER_ODB)
set libs [expr {$corner eq "tt" ? $::env(TT_LIBS) : $::env(SS_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_spef $::env(POWER_SPEF)
set block [ord::get_db_block]

# ============================================================================
# Ports and activity
# ============================================================================
# The workload's activity covers the clock pins too. With the SDC's clocks
# loaded, OpenSTA would run every clock pin at the clock's rate whatever a
# gate does, so only the SDC's drivers and loads are taken.
set channel [open $::env(FUNC_SDC)]
set sdc [read $channel]
close $channel
foreach line [split $sdc \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    eval $line
  }
}

if {$activity eq "none"} {
  set ::clock_tree_built 1
  read_spef $::env(POWER_SPEF)
  source $::env(FUNC_SDC)
  set_power_activity -input -activity 0.1
  set activity_text "none: the func SDC's clocks at their period, each input 0.1 transitions a cycle"
} else {
  namespace eval ::so {}
  source $activity
  set activity_text "$activity"
}

# Share of the pins that take their activity from the file
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
if {$activity ne "none" && $annotated_pct < $::env(POWER_ANNOTATED_MIN)} {
  fail [format "%s gives the activity of %.1f%% of %d pins, under %s%%" $activity $annotated_pct $pins \
          $::env(POWER_ANNOTATED_MIN)]
}

# ============================================================================
# Groups
# ============================================================================
# Clock cells drive a clock net, found by walking up from every clock pin
# through buffers and inverters. A flop is gated when the walk from its clock
# pin meets a clock gate before the port.
set clock_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && [string match -nocase clk* [$mterm getName]])} {
      lappend clock_pins $iterm
    }
  }
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {iterm} {
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    return NULL
  }
  set name [$net getName]
  if {![dict exists $::drivers $name]} {
    dict set ::drivers $name NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set ::drivers $name [$other getInst]
        break
      }
    }
  }
  return [dict get $::drivers $name]
}

set drivers [dict create]
set clock_cells [dict create]
set gated [dict create]
foreach iterm $clock_pins {
  set through_gate 0
  set inst [driver_of $iterm]
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
      break
    }
    dict set clock_cells [$inst getName] 1
    if {[string match ICG* $master]} {
      set through_gate 1
      break
    }
    set inst [driver_of [first_input $inst]]
  }
  dict set gated [[$iterm getInst] getName] $through_gate
}

set flops 0
set gated_flops 0
foreach inst [all_registers -edge_triggered -cells] {
  set name [[sta::sta_to_db_inst $inst] getName]
  incr flops
  if {[dict exists $gated $name] && [dict get $gated $name]} {
    incr gated_flops
  }
}
if {$flops == 0} {
  fail "the timer finds no flop in $::env(POWER_ODB)"
}

set group [dict create]
foreach inst [all_registers -cells] {
  dict set group [[sta::sta_to_db_inst $inst] getName] sequential
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set group [$inst getName] macro
  }
}
foreach name [dict keys $clock_cells] {
  dict set group $name clock
}

# ============================================================================
# Power
# ============================================================================
set groups {sequential combinational clock macro}
foreach name $groups {
  set internal($name) 0.0
  set switching($name) 0.0
  set leakage($name) 0.0
  set added($name) 0.0
}

# The macros' Liberty leaves out the power of their arrays, which the
# specification gives for each macro
set macro_mw [dict create {*}$::env(POWER_MACRO_MW)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $macro_mw [[$inst getMaster] getName]]} {
    fail_to_run "POWER_MACRO_MW gives no power for [[$inst getMaster] getName]"
  }
}
dict for {master milliwatts} $macro_mw {
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr copies
    }
  }
  if {$copies == 0} {
    fail_to_run "POWER_MACRO_MW names $master, which the database does not hold"
  }
  set added(macro) [expr {$added(macro) + $copies * $milliwatts}]
}
set no_view 0
foreach inst [sta::network_leaf_instances] {
  set name [[sta::sta_to_db_inst $inst] getName]
  set kind [expr {[dict exists $group $name] ? [dict get $group $name] : "combinational"}]
  if {[$inst liberty_cell] eq "NULL"} {
    incr no_view
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] watts_internal watts_switching watts_leakage
  set internal($kind) [expr {$internal($kind) + $watts_internal * 1e3}]
  set switching($kind) [expr {$switching($kind) + $watts_switching * 1e3}]
  set leakage($kind) [expr {$leakage($kind) + $watts_leakage * 1e3}]
}

# A session reads one corner's Liberty, so the SS session stops here and
# leaves its leakage for the TT session's report
if {$corner eq "ss"} {
  set channel [open $leakage_file w]
  foreach name $groups {
    puts $channel [format "%-14s %10.4f" $name $leakage($name)]
  }
  close $channel
  puts [format "report_power: leakage at SS %.4f mW, written to %s" \
          [expr {$leakage(sequential) + $leakage(combinational) + $leakage(clock) + $leakage(macro)}] $leakage_file]
  puts "POWER_REPORT PASS"
  exit 0
}

# ============================================================================
# Report
# ============================================================================
if {![file isfile $leakage_file] || [file mtime $leakage_file] < [file mtime $::env(POWER_ODB)]} {
  fail_to_run "$leakage_file is missing or older than the database; run the ss session first"
}
set channel [open $leakage_file]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name milliwatts
  set leakage_ss($name) $milliwatts
}
close $channel
foreach name $groups {
  if {![info exists leakage_ss($name)]} {
    fail_to_run "$leakage_file has no $name line"
  }
}

set lines {}
lappend lines [format "%-12s %s" database $::env(POWER_ODB)]
lappend lines [format "%-12s %s" parasitics $::env(POWER_SPEF)]
lappend lines [format "%-12s %s" activity $activity_text]
lappend lines [format "%-12s %d of %d pins (%.2f%%)" annotated $annotated $pins $annotated_pct]
lappend lines [format "%-12s %d instances, taps, fill and decap" "no view" $no_view]
lappend lines ""
lappend lines [format "%-14s %14s %14s %14s %14s %14s %14s" group "internal mW" "switching mW" "leakage mW" \
                 "macro spec mW" "total tt mW" "leakage ss mW"]
set sum [dict create internal 0.0 switching 0.0 leakage 0.0 added 0.0 total 0.0 leakage_ss 0.0]
foreach name $groups {
  set total [expr {$internal($name) + $switching($name) + $leakage($name) + $added($name)}]
  lappend lines [format "%-14s %14.4f %14.4f %14.4f %14.4f %14.4f %14.4f" $name $internal($name) $switching($name) \
                   $leakage($name) $added($name) $total $leakage_ss($name)]
  foreach {key value} [list internal $internal($name) switching $switching($name) leakage $leakage($name) \
                         added $added($name) total $total leakage_ss $leakage_ss($name)] {
    dict set sum $key [expr {[dict get $sum $key] + $value}]
  }
}
lappend lines [format "%-14s %14.4f %14.4f %14.4f %14.4f %14.4f %14.4f" total {*}[dict values $sum]]
lappend lines ""
lappend lines [format "%-12s %d of %d flops (%.1f%%)" gated $gated_flops $flops [expr {100.0 * $gated_flops / $flops}]]

set channel [open $report_dir/power.txt w]
foreach line $lines {
  puts $channel $line
}
close $channel
foreach line $lines {
  puts $line
}
puts "POWER_REPORT PASS"
