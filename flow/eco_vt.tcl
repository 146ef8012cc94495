# ============================================================================
# eco_vt.tcl : threshold swaps on the routed database
# ============================================================================
source [file dirname [info script]]/common_be.tcl

# Three steps, each a session of its own, since a session holds one SDC.
# screen (shift) lists the cells that must keep their threshold, swap (func)
# changes thresholds both ways, and check (shift) gives back any swap that
# shift-mode hold still needs, fills and writes the stage's database.
set step $::env(ECO_VT_STEP)
if {$step ni {screen swap check}} {
  error "eco_vt: ECO_VT_STEP is '$step', not screen, swap or check"
}
set mode [expr {$step eq "swap" ? "func" : "shift"}]

load_design $::env(ECO_VT_INPUT)

# The ECO round's extraction of this database. Extracting here would drop
# the router's patch wires from the database written below. Thresholds keep
# the footprint and the pins, so the SPEF fits every step.
read_input_parasitics $::env(ECO_VT_SPEF) {
  if {$::mode eq "func"} {
    read_constraints
  } else {
    set ::clock_tree_built 1
    source $::env(SHIFT_SDC)
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set setup_floor $::env(BACKEND_SETUP_MARGIN)
set hold_floor $::env(BACKEND_HOLD_MARGIN)
set held_file $::env(ECO_VT_HELD)
set swap_file $::env(ECO_VT_SWAPS)

proc read_lines {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# ============================================================================
# Cells left alone
# ============================================================================
# Every cell with a pin on a clock net. The nets are found both from their
# type and by walking up from each clock pin through buffers and inverters,
# since a net that repair or the tree builder made may not carry the type. A
# clock gate's own clock pin is such a pin, so the walk goes on above it.
proc clock_cells {} {
  set cells [dict create]
  set sinks {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && [string match -nocase clk* [$mterm getName]])} {
        lappend sinks $iterm
      }
    }
  }
  set seen [dict create]
  while {[llength $sinks]} {
    set sinks [lassign $sinks iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      dict set cells [[$other getInst] getName] 1
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend sinks $input
          }
        }
      }
    }
  }
  return $cells
}

set fixed [clock_cells]
foreach inst [$block getInsts] {
  if {[string match *sync*stage* [string map {\\ {}} [$inst getName]]]} {
    dict set fixed [$inst getName] 1
  }
}

# Cells that shift-mode hold holds at their threshold, from earlier steps
set held [dict create]
if {[file exists $held_file]} {
  foreach name [read_lines $held_file] {
    dict set held $name 1
  }
}

# The same cell in another threshold flavour (R, L), or "" where the cell is
# sequential, physical, left alone or has no such twin
proc vt_twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem from] || $from eq $flavour} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|FILL|DECAP)} $name] || [$inst isDoNotTouch]
      || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  if {[dict exists $::fixed [$inst getName]] || [dict exists $::held [$inst getName]]} {
    return ""
  }
  set twin $stem$flavour
  if {[$::db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc swap_cell {inst master} {
  replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
}

proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# Worst slack through a cell's outputs, setup (max) or hold (min), at every
# corner of the session
proc cell_slack {inst side} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta::find_pin [$iterm getName]] slack_$side]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# After many swaps, worst_slack kept a stale -500 ps at SS that report_checks
# did not show (run on route.odb), so every figure and the last test come
# from timing done afresh
proc mode_slack {} {
  sta::delays_invalid
  format "setup ss %8.2f ps  hold ff %8.2f ps" [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]
}

proc leakage_ss {} {
  expr {[lindex [sta::design_power [sta::find_scene ss]] 2] * 1e3}
}

set lines {}

# ============================================================================
# Screen
# ============================================================================
# RVT cells on a shift-mode hold path within the guard of the hold margin at
# FF keep their threshold, since the swap step sees func mode only
if {$step eq "screen"} {
  set limit [expr {$hold_floor + $::env(VT_SHIFT_HOLD_GUARD)}]
  set names {}
  foreach inst [$block getInsts] {
    if {[vt_twin $inst L] ne "" && [cell_slack $inst min] < $limit} {
      lappend names [$inst getName]
    }
  }
  write_lines $held_file $names
  lappend lines [format "%-6s before  %s" shift [mode_slack]]
  lappend lines [format "%-6s %d RVT cells held, on hold paths under %.1f ps" screen [llength $names] $limit]
}

# ============================================================================
# Swap
# ============================================================================
if {$step eq "swap"} {
  set lines [list [format "%-6s before  %s  leakage ss %.4f mW" func [mode_slack] [leakage_ss]]]
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAP|FILL|DECAP)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr flavours $flavour
    }
  }
  lappend lines [format "%-6s %d RVT, %d LVT and %d SLVT cells, %d on clock nets or in synchronizers, %d held" swap \
                   {*}[dict values $flavours] [dict size $fixed] [dict size $held]]
  set original [dict create]

  # Speed. RVT and LVT cells share one footprint and one set of pin shapes,
  # so the wires stay as they are. Each pass takes the combinational RVT
  # cells of the paths that end under the margin at SS, and gives back any
  # swap with a func hold path through it under the margin.
  set faster [dict create]
  set refused [dict create]
  for {set pass 1} {$pass <= $::env(VT_SWAP_PASSES)} {incr pass} {
    set this_pass {}
    foreach path_end [find_timing_paths -path_delay max -scene ss -slack_max $setup_floor \
                        -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      foreach inst [path_insts $path_end] {
        set twin [vt_twin $inst L]
        if {$twin ne "" && ![dict exists $refused [$inst getName]]} {
          dict set original [$inst getName] [[$inst getMaster] getName]
          dict set faster [$inst getName] $inst
          swap_cell $inst $twin
          lappend this_pass $inst
        }
      }
    }
    if {[llength $this_pass] == 0} {
      lappend lines [format "%-6s pass %d, no RVT cell left on a path under %.1f ps" speed $pass $setup_floor]
      break
    }
    dict for {name inst} $faster {
      if {[cell_slack $inst min] < $hold_floor} {
        swap_cell $inst [dict get $original $name]
        dict unset faster $name
        dict unset original $name
        dict set refused $name 1
      }
    }
    lappend lines [format "%-6s pass %d, %d cells to LVT, %d back for func hold, %s" speed $pass \
                     [llength $this_pass] [dict size $refused] [mode_slack]]
  }

  # Leakage. LVT and SLVT cells whose paths all clear the setup margin by
  # VT_RECOVER_SLACK go to RVT. A give-back stays only while every path
  # through the cell keeps the setup margin at SS and the hold margin at FF,
  # so the cells that break either go back, and the test repeats until none
  # does. A cell that went back is not tried again.
  set slower [dict create]
  set kept_fast [dict create]
  set threshold [expr {$setup_floor + $::env(VT_RECOVER_SLACK)}]
  for {set pass 1} {$pass <= $::env(VT_SWAP_PASSES)} {incr pass} {
    set this_pass {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $faster $name] || [dict exists $slower $name] || [dict exists $kept_fast $name]} {
        continue
      }
      set twin [vt_twin $inst R]
      if {$twin ne "" && [cell_slack $inst max] >= $threshold} {
        lappend this_pass [list $inst $twin]
      }
    }
    if {[llength $this_pass] == 0} {
      lappend lines [format "%-6s pass %d, no LVT or SLVT cell left above %.1f ps" leakage $pass $threshold]
      break
    }
    foreach candidate $this_pass {
      lassign $candidate inst twin
      dict set original [$inst getName] [[$inst getMaster] getName]
      dict set slower [$inst getName] $inst
      swap_cell $inst $twin
    }
    set returned 0
    while 1 {
      set back {}
      dict for {name inst} $slower {
        if {[cell_slack $inst max] < $setup_floor || [cell_slack $inst min] < $hold_floor} {
          lappend back $name
        }
      }
      if {[llength $back] == 0} {
        break
      }
      foreach name $back {
        swap_cell [dict get $slower $name] [dict get $original $name]
        dict unset slower $name
        dict unset original $name
        dict set kept_fast $name 1
      }
      incr returned [llength $back]
    }
    lappend lines [format "%-6s pass %d, %d cells to RVT, %d returned, %s" leakage $pass \
                     [llength $this_pass] $returned [mode_slack]]
  }

  # Last test, on timing done afresh
  sta::delays_invalid
  set returned {}
  dict for {name inst} $faster {
    if {[cell_slack $inst min] < $hold_floor} {
      lappend returned $name
    }
  }
  dict for {name inst} $slower {
    if {[cell_slack $inst max] < $setup_floor || [cell_slack $inst min] < $hold_floor} {
      lappend returned $name
    }
  }
  foreach name $returned {
    swap_cell [$block findInst $name] [dict get $original $name]
    dict unset faster $name
    dict unset slower $name
    dict unset original $name
  }
  lappend lines [format "%-6s %d swaps returned on timing done afresh" swap [llength $returned]]

  set swaps {}
  dict for {name master} $original {
    lappend swaps [list $name $master [[[$block findInst $name] getMaster] getName]]
  }
  write_lines $swap_file $swaps
  write_db $::env(ECO_VT_OUTPUT)

  lappend lines [format "%-6s after   %s  leakage ss %.4f mW" func [mode_slack] [leakage_ss]]
  lappend lines [format "%-6s %d cells to LVT, %d to RVT" swap [dict size $faster] [dict size $slower]]
}

# ============================================================================
# Check
# ============================================================================
# Any swap with a shift-mode hold path through it under the margin goes back
# and is held from then on. The swap step must then run again, so that func
# timing is judged with the cell as it was.
if {$step eq "check"} {
  set swaps [dict create]
  foreach line [read_lines $swap_file] {
    lassign $line name from to
    dict set swaps $name $from
  }
  set given_back {}
  while 1 {
    set back {}
    dict for {name from} $swaps {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] ne $from && [cell_slack $inst min] < $hold_floor} {
        lappend back $name
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      swap_cell [$block findInst $name] [dict get $swaps $name]
    }
    lappend given_back {*}$back
  }
  if {[llength $given_back]} {
    write_lines $held_file [concat [read_lines $held_file] $given_back]
  }

  # Fill takes the implant of the cells beside it, so it is placed again
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(ECO_VT_OUTPUT)

  set lines [read_lines $::env(RESULT_DIR)/reports/eco_vt_screen.txt]
  lappend lines {*}[read_lines $::env(RESULT_DIR)/reports/eco_vt_swap.txt]
  lappend lines [format "%-6s after   %s" shift [mode_slack]]
  lappend lines [format "%-6s %d swaps given back for shift hold" check [llength $given_back]]
}

lappend lines [format "%-6s runtime %d s" $step [expr {[clock seconds] - $::stage_start}]]
write_report [expr {$step eq "check" ? "eco_vt.txt" : "eco_vt_$step.txt"}] $lines
foreach line $lines {
  puts $line
}
