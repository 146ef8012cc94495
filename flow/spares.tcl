# ============================================================================
# spares.tcl : spare gates and scan flops spread by unit area
# ============================================================================
set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc spare_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc spare_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::spare_dbu * $::spare_dbu)}]
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Count
# ============================================================================
set synth_cells 0
set channel [open $::env(SYNTH_STAT)]
while {[gets $channel line] >= 0} {
  regexp {^all\s+([0-9]+)\s} $line -> synth_cells
}
close $channel
if {$synth_cells == 0} {
  error "spares: no 'all' line in $::env(SYNTH_STAT)"
}

set gate_masters {}
foreach name $::env(SPARE_GATE_MASTERS) {
  set master [$spare_db findMaster $name]
  if {$master eq "NULL" || ![regexp {^([A-Z]+[0-9]*)x} $name -> kind]} {
    error "spares: no gate master $name"
  }
  lappend gate_masters [string tolower $kind] $master
}
set tie_master  [$spare_db findMaster $::env(TIELO_CELL)]
set flop_master [$spare_db findMaster $::env(SPARE_FLOP_CELL)]
if {$tie_master eq "NULL" || $flop_master eq "NULL"} {
  error "spares: no master $::env(TIELO_CELL) or $::env(SPARE_FLOP_CELL)"
}

# One group holds one gate of each kind and shares one tie
set gate_kinds  [expr {[llength $gate_masters] / 2}]
set group_total [expr {round($synth_cells * $::env(SPARE_GATE_PERCENT) / 100.0 / $gate_kinds)}]

# ============================================================================
# Units by name
# ============================================================================
# Registers and port buffers keep a name that tells their unit, as in the
# picture of flow/picture.tcl. Logic cells take a unit by connection below.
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
}

set spare_unit [dict create]
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set found ""
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern [spare_name $inst]]} {
      set found $unit
      break
    }
  }
  dict set spare_unit $inst $found
}

# ============================================================================
# Units by connection
# ============================================================================
# A logic cell takes the commonest unit of the cells it drives, then of the
# cells that drive it. Nets with more loads than this (enables, resets,
# scan) would pull every cell toward the unit of their driver.
set fanout_limit 32

set spare_loads   [dict create]
set spare_drivers [dict create]
foreach net [$spare_block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set net_drivers {}
  set net_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $spare_unit $inst]} continue
    if {[$iterm isOutputSignal]} {
      lappend net_drivers $inst
    } elseif {[$iterm isInputSignal]} {
      lappend net_loads $inst
    }
  }
  if {[llength $net_loads] > $fanout_limit} continue
  foreach driver $net_drivers {
    dict lappend spare_loads $driver {*}$net_loads
  }
  foreach load $net_loads {
    dict lappend spare_drivers $load {*}$net_drivers
  }
}

proc spare_commonest {neighbours} {
  set counts [dict create]
  foreach neighbour $neighbours {
    set unit [dict get $::spare_unit $neighbour]
    if {$unit ne ""} {
      dict incr counts $unit
    }
  }
  set best ""
  set best_count 0
  dict for {unit count} $counts {
    if {$count > $best_count} {
      set best $unit
      set best_count $count
    }
  }
  return $best
}

set unassigned {}
dict for {inst unit} $spare_unit {
  if {$unit eq ""} {
    lappend unassigned $inst
  }
}
foreach direction {spare_loads spare_drivers} {
  while {[llength $unassigned] > 0} {
    set assigned {}
    set still_open {}
    foreach inst $unassigned {
      set neighbours [expr {[dict exists [set $direction] $inst] ? [dict get [set $direction] $inst] : {}}]
      set found [spare_commonest $neighbours]
      if {$found eq ""} {
        lappend still_open $inst
      } else {
        lappend assigned $inst $found
      }
    }
    if {[llength $assigned] == 0} break
    foreach {inst found} $assigned {
      dict set spare_unit $inst $found
    }
    set unassigned $still_open
  }
}

# ============================================================================
# Bit-slice columns
# ============================================================================
# Each lane stage's registers form one box, which spares keep clear of by
# SPARE_COLUMN_CLEARANCE on every side
set flops_by_name [dict create]
foreach inst [$spare_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [spare_name $inst] $inst
  }
}

set column_boxes [dict create]
set channel [open $::env(RESULT_DIR)/bitslice_assigned.csv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name lane stage
  if {![dict exists $flops_by_name $name]} {
    close $channel
    error "spares: bit-slice register $name is not in the database"
  }
  set box [[dict get $flops_by_name $name] getBBox]
  set key "$lane $stage"
  if {[dict exists $column_boxes $key]} {
    lassign [dict get $column_boxes $key] x0 y0 x1 y1
    dict set column_boxes $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set column_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $channel

set clearance [expr {round($::env(SPARE_COLUMN_CLEARANCE) * $spare_dbu)}]

proc in_column {x0 y0 x1 y1 margin} {
  dict for {key box} $::column_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 + $margin && $bx0 - $margin < $x1 && $y0 < $by1 + $margin && $by0 - $margin < $y1} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Groups by unit area
# ============================================================================
set unit_area [dict create]
set total_area 0.0
dict for {inst unit} $spare_unit {
  if {$unit eq ""} continue
  set area [spare_area $inst]
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
  set total_area [expr {$total_area + $area}]
}

# Largest remainder, so that the shares add up to the total
set unit_groups [dict create]
set remainders {}
set given 0
dict for {unit area} $unit_area {
  set share [expr {$group_total * $area / $total_area}]
  dict set unit_groups $unit [expr {int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $unit [expr {$share - int($share)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$group_total - $given - 1}]] {
  dict incr unit_groups [lindex $entry 0]
}

# ============================================================================
# Seeds
# ============================================================================
# Each group starts at a movable cell of its unit, with room for the whole
# group east of it. The unit's cells are read in a serpentine over stripes of
# height sqrt(A / n), and every (N / n)th is taken, so the groups follow the
# unit's cells over its whole extent.
set group_width [expr {[$tie_master getWidth] + [$flop_master getWidth]}]
foreach {kind master} $gate_masters {
  incr group_width [$master getWidth]
}

proc pick_seeds {unit count} {
  set cells {}
  dict for {inst inst_unit} $::spare_unit {
    if {$inst_unit ne $unit || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    if {[in_column [$box xMin] [$box yMin] [expr {[$box xMin] + $::group_width}] [$box yMax] $::clearance]} continue
    lappend cells [list {*}[spare_center $inst] $inst]
  }
  if {[llength $cells] < $count} {
    error "spares: unit $unit has [llength $cells] free cells for $count groups"
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set low_y [tcl::mathfunc::min {*}$ys]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low_y)}]
  set stripe [expr {max(1.0, sqrt(double($width) * $height / $count))}]

  set keyed {}
  foreach cell $cells {
    lassign $cell x y inst
    set band [expr {int(($y - $low_y) / $stripe)}]
    lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set seeds {}
  for {set index 0} {$index < $count} {incr index} {
    lappend seeds [lindex $ordered [expr {int(($index + 0.5) * [llength $ordered] / $count)}] 2]
  }
  return $seeds
}

# ============================================================================
# Nets of the spare flops
# ============================================================================
# The clock is the core_clk port's own net, the one that the core registers
# hang on until the tree is built, so no spare sits behind a clock gate
set core_clock [[$spare_block findBTerm core_clk] getNet]
set on_root 0
foreach iterm [$core_clock getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr on_root
  }
}
if {$on_root == 0} {
  error "spares: no register hangs on the net of port core_clk"
}

set shift_tie [$spare_block findNet scan_si_tie]
if {$shift_tie eq "NULL"} {
  error "spares: no net scan_si_tie for the shift inputs"
}

# Repair has buffered the scan enable, so a spare takes the branch of the
# flop nearest to it
proc nearest_enable {x y} {
  set best NULL
  set nearest inf
  dict for {name inst} $::flops_by_name {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [[$inst findITerm SE] getNet]
    }
  }
  return $best
}

# ============================================================================
# Groups
# ============================================================================
# Cells of a group go side by side from the seed's origin, and the
# legalization below spreads them into free sites
proc add_cell {master name x y orient} {
  set inst [odb::dbInst_create $::spare_block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set protected {}
set tie_nets {}
set spare_rows {}
set flop_count 0
dict for {unit count} $unit_groups {
  if {$count == 0} continue
  set group 0
  foreach seed [pick_seeds $unit $count] {
    lassign [$seed getLocation] x y
    set orient [$seed getOrient]
    set prefix spare_${unit}_$group

    set tie [add_cell $tie_master ${prefix}_tie $x $y $orient]
    set low [odb::dbNet_create $spare_block ${prefix}_low]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $low
      }
    }
    lappend protected $tie
    lappend tie_nets $low
    lappend spare_rows [list ${prefix}_tie $unit $group tie [$tie_master getName]]
    set x [expr {$x + [$tie_master getWidth]}]

    foreach {kind master} $gate_masters {
      set gate [add_cell $master ${prefix}_$kind $x $y $orient]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend protected $gate
      lappend spare_rows [list ${prefix}_$kind $unit $group $kind [$master getName]]
      set x [expr {$x + [$master getWidth]}]
    }

    # Spare flops stay free of dont_touch, which the tree builder refuses on
    # a sink (ODB-0370), and join the chains like any other flop
    if {$group % $::env(SPARE_GROUPS_PER_FLOP) == 0} {
      set flop [add_cell $flop_master ${prefix}_flop $x $y $orient]
      [$flop findITerm D] connect $low
      [$flop findITerm CLK] connect $core_clock
      [$flop findITerm SE] connect [nearest_enable $x $y]
      $shift_tie setDoNotTouch 0
      [$flop findITerm SI] connect $shift_tie
      $shift_tie setDoNotTouch 1
      lappend spare_rows [list ${prefix}_flop $unit $group flop [$flop_master getName]]
      incr flop_count
    }
    incr group
  }
}

# global_connect passes over dont-touch cells, so supplies come first
global_connect
foreach inst $protected {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ============================================================================
# Legalization
# ============================================================================
detailed_placement

set inside {}
foreach row $spare_rows {
  set box [[$spare_block findInst [lindex $row 0]] getBBox]
  if {[in_column [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]} {
    lappend inside [lindex $row 0]
  }
}
if {[llength $inside] > 0} {
  error "spares: [llength $inside] spares legalized into a bit-slice column, such as [lrange $inside 0 4]"
}

# ============================================================================
# List
# ============================================================================
set channel [open $::env(SPARE_LIST) w]
puts $channel "instance,unit,group,kind,master"
foreach row $spare_rows {
  puts $channel [join $row ,]
}
close $channel

puts [format "spares: %d groups of %d gates for %d synthesized cells at %s%%, %d flops" \
  $group_total $gate_kinds $synth_cells $::env(SPARE_GATE_PERCENT) $flop_count]
dict for {unit area} $unit_area {
  puts [format "spares: %-14s %9.1f um2 of cells  %3d groups" $unit $area [dict get $unit_groups $unit]]
}
