# ============================================================================
# report_spares.tcl : spare cells by unit and master, with their state
# ============================================================================
# The database comes from CHECK_ODB or openroad -db, the list of spares from
# SPARE_LIST and the chain order from SCAN_CHAIN_FILE, all under RESULT_DIR
# unless set. A spare gate is free while every input is on a tie, and in use
# once an input or its output is on a logic net.

proc fail_to_run {message} {
  puts "report_spares: cannot run: $message"
  puts "SPARES ERROR"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set result_dir [setting RESULT_DIR build/ut_track_finder]
set list_path  [setting SPARE_LIST $result_dir/spare_cells.csv]
set chain_path [setting SCAN_CHAIN_FILE $result_dir/scan_chains.txt]

# ============================================================================
# List
# ============================================================================
if {![file isfile $list_path]} {
  fail_to_run "spare list $list_path is missing"
}
set channel [open $list_path]
set header [gets $channel]
if {$header ne "instance,unit,group,kind,master"} {
  close $channel
  fail_to_run "$list_path starts with '$header', not 'instance,unit,group,kind,master'"
}
set listed {}
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 5 || [lindex $fields 3] eq ""} {
    close $channel
    fail_to_run "$list_path: '$line' is not 'instance,unit,group,kind,master'"
  }
  lappend listed $fields
}
close $channel
if {[llength $listed] == 0} {
  fail_to_run "$list_path lists no spare"
}

# ============================================================================
# Database
# ============================================================================
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb $::env(CHECK_ODB)
  if {![file isfile $odb]} {
    fail_to_run "database $odb is missing"
  }
  read_db $odb
  set report_name spares_[file rootname [file tail $odb]].txt
} elseif {[ord::get_db_block] ne "NULL"} {
  set odb "(openroad -db)"
  set report_name spares.txt
} else {
  fail_to_run "no database: set CHECK_ODB or pass openroad -db"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [plain_name $inst] $inst
  }
}

# ============================================================================
# Connections
# ============================================================================
# Driver of a net: {port NAME}, {cell ITERM} or {} when nothing drives it
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# tied, used or floating, for an input pin
proc input_state {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return floating
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return floating
  }
  if {[lindex $driver 0] eq "cell" && [string match TIE* [[[[lindex $driver 1] getInst] getMaster] getName]]} {
    return tied
  }
  return used
}

proc output_used {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Follows a pin's net back through buffers and inverters to a port. Returns
# {PORT INVERSIONS}, or {} with the cell that stops the trace in ::stopped_by.
proc source_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      set ::stopped_by "no net"
      return {}
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set ::stopped_by "undriven net [$net getName]"
      return {}
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list $object $inversions]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master -> family]} {
      set ::stopped_by "[plain_name $inst] ($master)"
      return {}
    }
    if {[string match *INV $family]} {
      incr inversions
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  set ::stopped_by "a path of 64 cells"
  return {}
}

# Next scan input or scan_out port reached from a net through path cells
proc next_in_chain {net} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [plain_name $inst]]
      }
      if {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# ============================================================================
# Chains
# ============================================================================
# Before stitching every shift input hangs on a tie and there are no chains
# to judge. Once any is stitched, the chain list must hold each spare flop.
set tied_shift 0
dict for {name inst} $flops_by_name {
  if {[input_state [$inst findITerm SI]] ne "used"} {
    incr tied_shift
  }
}
set stitched [expr {$tied_shift < [dict size $flops_by_name]}]

set chain_of [dict create]
set chain_order [dict create]
if {$stitched} {
  if {![file isfile $chain_path]} {
    fail_to_run "the database is stitched and the chain list $chain_path is missing"
  }
  set channel [open $chain_path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} continue
    if {[scan $line "%d %d %s" chain position name] != 3} {
      close $channel
      fail_to_run "$chain_path:$number: '$line' is not 'chain position instance'"
    }
    dict set chain_of $name [list $chain $position]
    dict lappend chain_order $chain $name
  }
  close $channel
  if {[dict size $chain_order] == 0} {
    fail_to_run "$chain_path lists no flop"
  }
}

proc chain_verdict {name} {
  if {![dict exists $::chain_of $name]} {
    return "in no chain of the list"
  }
  lassign [dict get $::chain_of $name] chain position
  set order [dict get $::chain_order $chain]
  if {$position == 0} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  } else {
    set previous [lindex $order [expr {$position - 1}]]
    if {![dict exists $::flops_by_name $previous]} {
      return "follows $previous, which is not in the database"
    }
    set net [[[dict get $::flops_by_name $previous] findITerm QN] getNet]
  }
  if {[next_in_chain $net] ne [list flop $name]} {
    return "not reached from position [expr {$position - 1}] of chain $chain"
  }
  # A core_clk chain ends on a spare flop, whose QN then drives scan_out
  set reached [next_in_chain [[[dict get $::flops_by_name $name] findITerm QN] getNet]]
  if {$position == [llength $order] - 1} {
    if {$reached ne [list port "scan_out\[$chain\]"]} {
      return "ends chain $chain without reaching scan_out\[$chain\]"
    }
    return ""
  }
  set next [lindex $order [expr {$position + 1}]]
  if {$reached ne [list flop $next]} {
    return "does not reach position [expr {$position + 1}] of chain $chain"
  }
  return ""
}

# ============================================================================
# Spares
# ============================================================================
set lines {}
lappend lines "# $report_name : spare cells, written by scripts/report_spares.tcl"
lappend lines "database   $odb"
lappend lines "list       $list_path"
if {$stitched} {
  lappend lines "chains     $chain_path"
} else {
  lappend lines "chains     not stitched, [dict size $flops_by_name] shift inputs tied, membership not judged"
}
lappend lines ""
lappend lines [format "%-34s %-5s %-22s %-14s %9s %9s  %-5s %s" \
  instance kind master unit x_um y_um state verdict]

set failures 0
set names [dict create]
set by_unit [dict create]
set by_master [dict create]
set free 0
set used 0
foreach entry $listed {
  lassign $entry name unit group kind listed_master
  dict set names $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend lines [format "%-34s %-5s %-22s %-14s %9s %9s  %-5s %s" \
      $name $kind $listed_master $unit - - - MISSING]
    incr failures
    continue
  }
  set master [$inst getMaster]
  set faults {}
  set in_use 0

  if {![$inst isPlaced]} {
    lappend faults unplaced
  }
  if {$kind eq "flop"} {
    if {![string match SDFH* [$master getName]]} {
      lappend faults "is a [$master getName]"
    }
    if {[$inst isDoNotTouch]} {
      lappend faults "dont_touch on a flop"
    }
    set data [input_state [$inst findITerm D]]
    if {$data eq "floating"} {
      lappend faults "D floating"
    }
    set in_use [expr {$data eq "used"}]
    set clock [source_port [$inst findITerm CLK]]
    if {$clock eq "" || [lindex $clock 0] ne "core_clk"} {
      lappend faults "CLK not from core_clk through buffers, stopped at [expr {$clock eq "" ? $::stopped_by : [lindex $clock 0]}]"
    }
    set enable [source_port [$inst findITerm SE]]
    if {$enable eq "" || [lindex $enable 0] ne "scan_en" || [lindex $enable 1] % 2 != 0} {
      lappend faults "SE not on scan_en"
    }
    if {$stitched} {
      set problem [chain_verdict $name]
      if {$problem ne ""} {
        lappend faults $problem
      }
    } elseif {[input_state [$inst findITerm SI]] eq "floating"} {
      lappend faults "SI floating"
    }
  } else {
    if {[$master getName] ne $listed_master} {
      lappend faults "is a [$master getName]"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "lost dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set state [input_state $iterm]
        if {$state eq "floating"} {
          lappend faults "[[$iterm getMTerm] getName] floating"
        } elseif {$state eq "used"} {
          set in_use 1
        }
      } elseif {[$iterm isOutputSignal] && $kind ne "tie" && [output_used $iterm]} {
        set in_use 1
      }
    }
  }

  if {$kind ne "tie"} {
    if {$in_use} {
      incr used
    } else {
      incr free
    }
  }
  set area [area_um2 $master]
  set column [expr {$kind eq "flop" ? "flops" : $kind eq "tie" ? "ties" : "gates"}]
  foreach {table key} [list by_unit $unit by_master [$master getName]] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [dict create gates 0 flops 0 ties 0 area 0.0]
    }
    dict set $table $key $column [expr {[dict get [set $table] $key $column] + 1}]
    dict set $table $key area [expr {[dict get [set $table] $key area] + $area}]
  }

  lassign [$inst getLocation] x y
  set verdict ok
  if {[llength $faults] > 0} {
    set verdict "FAIL [join $faults {, }]"
    incr failures
  }
  lappend lines [format "%-34s %-5s %-22s %-14s %9.3f %9.3f  %-5s %s" $name $kind [$master getName] $unit \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$kind eq "tie" ? "-" : $in_use ? "used" : "free"}] \
    $verdict]
}

# Spares that the list does not know
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match spare_* $name] && ![dict exists $names $name]} {
    lappend lines [format "%-34s %-5s %-22s %-14s %9s %9s  %-5s %s" \
      $name - [[$inst getMaster] getName] - - - - "FAIL not in the list"]
    incr failures
  }
}

# ============================================================================
# Totals
# ============================================================================
proc table_lines {title table} {
  set lines [list "" [format "%-22s %6s %6s %6s %10s" $title gates flops ties area_um2]]
  set sums [dict create gates 0 flops 0 ties 0 area 0.0]
  foreach key [lsort [dict keys $table]] {
    set row [dict get $table $key]
    lappend lines [format "%-22s %6d %6d %6d %10.3f" $key \
      [dict get $row gates] [dict get $row flops] [dict get $row ties] [dict get $row area]]
    foreach field {gates flops ties area} {
      dict set sums $field [expr {[dict get $sums $field] + [dict get $row $field]}]
    }
  }
  lappend lines [format "%-22s %6d %6d %6d %10.3f" total \
    [dict get $sums gates] [dict get $sums flops] [dict get $sums ties] [dict get $sums area]]
  return $lines
}

lappend lines {*}[table_lines unit $by_unit]
lappend lines {*}[table_lines master $by_master]
lappend lines ""
lappend lines "spares [llength $listed] listed, $free free and $used in use, ties aside"
lappend lines "failures $failures"
lappend lines [expr {$failures > 0 ? "SPARES FAIL" : "SPARES PASS"}]

set report_dir [setting CHECK_REPORT_DIR $result_dir/reports]
file mkdir $report_dir
set channel [open $report_dir/$report_name w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

exit [expr {$failures > 0}]
