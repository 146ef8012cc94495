# ============================================================================
# make_bad_inputs.tcl : spoiled databases for the own checks
# ============================================================================
# BAD_CASE picks the edit, BAD_SOURCE names the good database and BAD_TARGET
# the file written. Case netlist writes the good netlist of BAD_SOURCE, which
# the scan shift check needs before finish has run.

# One point over the check's 32%, so that the limit itself is what fails
set slvt_share_pct 33.0
set slice_shift_um 10.0
set bank_macro     g_engine\[0\].u_engine.u_bank_u0.u_ram

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "make_bad_inputs: $name is not set"
  }
  return $::env($name)
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_plain {block name} {
  foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "make_bad_inputs: no instance $name in [setting BAD_SOURCE]"
}

# ============================================================================
# Good netlist
# ============================================================================
# Cells without a timing view stay out, as in flow/finish.tcl
proc write_netlist {target} {
  foreach lib [setting BACKEND_SS_LIBS] {
    read_liberty $lib
  }
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $target.tmp

  set input [open $target.tmp]
  set output [open $target w]
  puts $output "// [file tail $target] : netlist of [setting BAD_SOURCE], written by scripts/make_bad_inputs.tcl"
  fcopy $input $output
  close $input
  close $output
  file delete $target.tmp
  puts "make_bad_inputs: netlist of [setting BAD_SOURCE] without [llength $physical_only] physical-only masters"
}

# ============================================================================
# SLVT share over the limit
# ============================================================================
proc spoil_vt_mix {block} {
  set cells {}
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    lappend cells $inst
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }

  set wanted [expr {int(ceil([llength $cells] * $::slvt_share_pct / 100.0))}]
  foreach inst $cells {
    if {$slvt >= $wanted} break
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
    }
  }
  if {$slvt < $wanted} {
    error "make_bad_inputs: only $slvt of the $wanted SLVT cells wanted have a twin"
  }
  puts [format "make_bad_inputs: %d of %d cells now SLVT (%.2f%%)" $slvt [llength $cells] \
    [expr {100.0 * $slvt / [llength $cells]}]]
}

# ============================================================================
# Register on the clock root
# ============================================================================
# The first scan flop reached from the core_clk port through the tree moves
# its clock pin onto the port's net, ahead of every tree buffer
proc spoil_clock_root {block} {
  set bterm [$block findBTerm core_clk]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "make_bad_inputs: core_clk drives nothing"
  }
  set root [$bterm getNet]
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" && $net ne $root} {
        $iterm disconnect
        $iterm connect $root
        puts "make_bad_inputs: [plain_name $inst] moved from [$net getName] onto the root net [$root getName]"
        return
      }
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  error "make_bad_inputs: no scan flop below the core_clk tree"
}

# ============================================================================
# Register out of its slice
# ============================================================================
# The register keeps its placement status, so only its place differs
proc spoil_bitslice {block} {
  set csv_path [setting RESULT_DIR]/bitslice_assigned.csv
  if {[info exists ::env(BITSLICE_CSV)] && $::env(BITSLICE_CSV) ne ""} {
    set csv_path $::env(BITSLICE_CSV)
  }
  set channel [open $csv_path]
  gets $channel
  set first [split [gets $channel] ,]
  close $channel
  set inst [find_plain $block [lindex $first 0]]

  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set shift [expr {round($::slice_shift_um * $dbu)}]
  if {$x - $shift < [[$block getCoreArea] xMin]} {
    set shift [expr {-$shift}]
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift}] $y
  $inst setPlacementStatus $status
  puts [format "make_bad_inputs: %s (lane %s stage %s sub-column %s row %s) moved by %.3f um in x" \
    [lindex $first 0] [lindex $first 1] [lindex $first 2] [lindex $first 5] [lindex $first 6] \
    [expr {-double($shift) / $dbu}]]
}

# ============================================================================
# Bank macro turned
# ============================================================================
# R0 in place of the mirrored MY turns the pins of the west bank away from
# its channel. The outline stays where it was.
proc spoil_floorplan {block} {
  set inst [find_plain $block $::bank_macro]
  set before [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  $inst setOrient [expr {$before eq "R0" ? "MY" : "R0"}]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $x_min - [$box xMin]}] [expr {$y + $y_min - [$box yMin]}]
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  if {[$box xMin] != $x_min || [$box yMin] != $y_min} {
    error "make_bad_inputs: $::bank_macro left its outline when turned"
  }
  puts "make_bad_inputs: $::bank_macro turned from $before to [$inst getOrient] in place"
}

# ============================================================================
# Spare gate with a floating input
# ============================================================================
# The first spare AOI22 of the list loses the net on its first input. Its own
# and the net's dont_touch marks are lifted for the edit and set back.
proc spoil_spares {block} {
  set list_path [setting SPARE_LIST]
  set channel [open $list_path]
  gets $channel
  set name ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance unit group kind
    if {$kind eq "aoi22"} {
      set name $instance
      break
    }
  }
  close $channel
  if {$name eq ""} {
    error "make_bad_inputs: no spare AOI22 in $list_path"
  }

  set inst [find_plain $block $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set net_mark [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $net_mark
    $inst setDoNotTouch 1
    puts "make_bad_inputs: $name/[[$iterm getMTerm] getName] taken off [$net getName]"
    return
  }
  error "make_bad_inputs: $name has no connected input"
}

# ============================================================================
# Chain end off its port
# ============================================================================
# scan_out[0] moves onto a net of its own, so that the spare flop that ends
# chain 0 drives no port
proc spoil_chain_end {block} {
  set bterm [$block findBTerm "scan_out\[0\]"]
  if {$bterm eq "NULL"} {
    error "make_bad_inputs: no port scan_out\[0\] in [setting BAD_SOURCE]"
  }
  set net [$bterm getNet]
  $bterm connect [odb::dbNet_create $block bad_scan_out_0]
  puts "make_bad_inputs: scan_out\[0\] taken off [$net getName]"
}

# ============================================================================
# Hold cell left open
# ============================================================================
# The loads of the first hold cell that drives no port move onto its input
# net, so that the cell still stands and drives nothing
proc spoil_hold_load {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {[llength [$output getBTerms]] > 0} continue
    set moved 0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
      incr moved
    }
    puts "make_bad_inputs: $moved loads of $name moved onto its input net [$input getName]"
    return
  }
  error "make_bad_inputs: no hold cell that drives only cells in [setting BAD_SOURCE]"
}

# ============================================================================
# Edit and write
# ============================================================================
set case   [setting BAD_CASE]
set source [setting BAD_SOURCE]
set target [setting BAD_TARGET]
if {![file isfile $source]} {
  error "make_bad_inputs: $source is missing"
}
file mkdir [file dirname $target]
read_db $source
set block [ord::get_db_block]

if {$case eq "netlist"} {
  write_netlist $target
} else {
  switch $case {
    vt_mix    { spoil_vt_mix $block }
    root      { spoil_clock_root $block }
    bitslice  { spoil_bitslice $block }
    floorplan { spoil_floorplan $block }
    spares    { spoil_spares $block }
    chain_end { spoil_chain_end $block }
    hold_load { spoil_hold_load $block }
    default   { error "make_bad_inputs: no case $case" }
  }
  write_db $target
}
