# ============================================================================
# picture.tcl : cells by unit, macros and bit-slice registers
# ============================================================================
set_thread_count $::env(THREADS)

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ============================================================================
# Units by name
# ============================================================================
# Registers, macros and port buffers keep a name that tells their unit.
# Logic cells from synthesis and repair do not, and take the unit of the
# cells around them below.
set unit_patterns {
  ingest         {^g_ingest\[|^port_buffer_hit}
  bank_writer    {^u_bank_writer\.}
  former         {^u_former\.}
  predictor      {^u_predictor\.}
  queue          {^u_doublet_queue\.}
  engine_0       {^g_engine\[0\]\.}
  engine_1       {^g_engine\[1\]\.}
  lane_0         {^g_lane\[0\]\.|^port_buffer_track_(valid|ready|eor)_0$}
  lane_1         {^g_lane\[1\]\.|^port_buffer_track_(valid|ready|eor)_1$}
  configuration  {^u_config\.|^u_apb_slave\.|^u_kick_table\.|^u_slice_control\.|^u_[a-z]+_rst_sync\.|^port_buffer_apb}
  clock          {^clkbuf_|^delaybuf_|^apb_clk_delay|^skew_buffer}
}

proc unit_by_name {name} {
  foreach {unit pattern} $::unit_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  if {[regexp {^port_buffer_track_data_([0-9]+)$} $name -> bit]} {
    return lane_[expr {$bit / 64}]
  }
  return ""
}

# Ports take the unit of their name too
set port_patterns {
  ingest         {^hit[0-3]_}
  lane_0         {^track_(valid|ready|eor)\[0\]$}
  lane_1         {^track_(valid|ready|eor)\[1\]$}
  configuration  {^apb_}
}

proc unit_of_port {name} {
  foreach {unit pattern} $::port_patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  if {[regexp {^track_data\[([0-9]+)\]$} $name -> bit]} {
    return lane_[expr {$bit / 64}]
  }
  return ""
}

# ============================================================================
# Cells and nets
# ============================================================================
# Supply and clock nets are left out, and so are nets with more than
# PICTURE_FANOUT loads (scan enable, resets, enables), which would pull
# every cell toward the unit that owns their driver.
set fanout_limit $::env(PICTURE_FANOUT)

set unit [dict create]
set box  [dict create]
set macros {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name [$inst getName]]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  set bbox [$inst getBBox]
  dict set box $inst [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  dict set unit $inst [unit_by_name $name]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}

set drivers [dict create]
set loads   [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set net_drivers {}
  set net_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $unit $inst]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend net_drivers $inst
    } elseif {[$iterm isInputSignal]} {
      lappend net_loads $inst
    }
  }
  foreach bterm [$net getBTerms] {
    set port_unit [unit_of_port [plain_name [$bterm getName]]]
    if {$port_unit eq ""} {
      continue
    }
    set port "port:[$bterm getName]"
    dict set unit $port $port_unit
    if {[$bterm getIoType] eq "INPUT"} {
      lappend net_drivers $port
    } else {
      lappend net_loads $port
    }
  }
  if {[llength $net_loads] > $fanout_limit} {
    continue
  }
  foreach driver $net_drivers {
    dict lappend loads $driver {*}$net_loads
  }
  foreach load $net_loads {
    dict lappend drivers $load {*}$net_drivers
  }
}

# ============================================================================
# Units by connection
# ============================================================================
# A logic cell takes the commonest unit among the cells that its outputs
# drive, so a cone of logic joins the unit of the register that captures
# it. Cells whose loads have no unit yet wait for a later pass, and cells
# that drive nothing with a unit take the commonest unit of their drivers.
proc commonest {neighbours} {
  set counts [dict create]
  foreach neighbour $neighbours {
    set neighbour_unit [dict get $::unit $neighbour]
    if {$neighbour_unit ne "" && $neighbour_unit ne "clock"} {
      dict incr counts $neighbour_unit
    }
  }
  set best ""
  set best_count 0
  dict for {candidate count} $counts {
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  return $best
}

set open {}
dict for {inst inst_unit} $unit {
  if {$inst_unit eq "" && [dict exists $box $inst]} {
    lappend open $inst
  }
}
set passes 0
foreach direction {loads drivers} {
  while {[llength $open] > 0} {
    incr passes
    set assigned {}
    set still_open {}
    foreach inst $open {
      set neighbours [expr {[dict exists [set $direction] $inst] ? [dict get [set $direction] $inst] : {}}]
      set found [commonest $neighbours]
      if {$found eq ""} {
        lappend still_open $inst
      } else {
        lappend assigned $inst $found
      }
    }
    if {[llength $assigned] == 0} {
      break
    }
    foreach {inst found} $assigned {
      dict set unit $inst $found
    }
    set open $still_open
  }
}

# ============================================================================
# Bit-slice registers
# ============================================================================
set csv_path $::env(RESULT_DIR)/bitslice_assigned.csv
if {![file isfile $csv_path]} {
  error "picture: $csv_path is missing, so the bit-slice columns cannot be marked"
}
set by_name [dict create]
dict for {inst inst_box} $box {
  dict set by_name [plain_name [$inst getName]] $inst
}
set slices {}
set channel [open $csv_path]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name lane stage
  if {[dict exists $by_name $name]} {
    lappend slices [list [dict get $by_name $name] $lane $stage]
  }
}
close $channel
if {[llength $slices] == 0} {
  error "picture: none of the registers in $csv_path is in the database"
}

# ============================================================================
# Boxes
# ============================================================================
set die [$block getDieArea]
set lines [list "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"]
set counts [dict create]
dict for {inst inst_box} $box {
  set inst_unit [dict get $unit $inst]
  if {$inst_unit eq ""} {
    set inst_unit other
  }
  dict incr counts $inst_unit
  if {$inst in $macros} {
    set kind macro
  } else {
    set kind cell
  }
  lappend lines "$kind $inst_unit [join [lmap value $inst_box {microns $value}]] [plain_name [$inst getName]]"
}
foreach entry $slices {
  lassign $entry inst lane stage
  lappend lines "slice lane_$lane [join [lmap value [dict get $box $inst] {microns $value}]] stage_$stage"
}

set channel [open $::env(PICTURE_BOXES) w]
puts $channel [join $lines \n]
close $channel

puts "picture: [dict size $box] instances, [llength $macros] macros, [llength $slices] bit-slice registers,\
  $physical fill and tap cells left out, $passes passes"
dict for {inst_unit count} [lsort -stride 2 -index 0 $counts] {
  puts [format "picture: %-14s %6d" $inst_unit $count]
}
