# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================
source [file dirname [info script]]/common_be.tcl

load_design $::env(PLACED_ODB)
read_constraints 0

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Flops by clock
# ============================================================================
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master]} {
    error "scan_stitch: [plain_name $inst] is a $master, not a scan flop"
  }
}

set apb_names {}
foreach cell [all_registers -clock apb_clk -cells] {
  dict set apb_names [string map {\\ ""} [get_full_name $cell]] 1
}
set core_names {}
foreach cell [all_registers -clock core_clk -cells] {
  dict set core_names [string map {\\ ""} [get_full_name $cell]] 1
}

set core_flops {}
set apb_flops  {}
foreach inst $flops {
  set name [plain_name $inst]
  if {[dict exists $apb_names $name] && ![dict exists $core_names $name]} {
    lappend apb_flops $inst
  } elseif {[dict exists $core_names $name] && ![dict exists $apb_names $name]} {
    lappend core_flops $inst
  } else {
    error "scan_stitch: $name is clocked by neither or both clocks"
  }
}

# ============================================================================
# Shift units
# ============================================================================
# Both stages of a synchronizer form one unit, first stage ahead, so that a
# first stage drives only its second stage and no chain ends on it.
set second_stage {}
foreach inst $flops {
  if {[regexp {^(.*sync.*)\.stage2_q} [plain_name $inst] -> prefix]} {
    if {[dict exists $second_stage $prefix]} {
      error "scan_stitch: two second stages in $prefix"
    }
    dict set second_stage $prefix $inst
  }
}

proc make_units {insts} {
  set units {}
  set paired {}
  foreach inst $insts {
    if {[regexp {^(.*sync.*)\.stage1_q} [plain_name $inst] -> prefix]} {
      if {![dict exists $::second_stage $prefix]} {
        error "scan_stitch: $prefix has no second stage in the same clock"
      }
      set partner [dict get $::second_stage $prefix]
      dict set paired [$partner getName] 1
      lappend units [list {*}[center $inst] [list $inst $partner]]
    }
  }
  foreach inst $insts {
    if {[dict exists $paired [$inst getName]]} continue
    if {[regexp {^(.*sync.*)\.stage1_q} [plain_name $inst]]} continue
    lappend units [list {*}[center $inst] [list $inst]]
  }
  return $units
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

set core_units [make_units $core_flops]
set apb_units  [make_units $apb_flops]
if {[unit_count $core_units] != [llength $core_flops] || [unit_count $apb_units] != [llength $apb_flops]} {
  error "scan_stitch: a synchronizer's stages are split between the clocks"
}

# ============================================================================
# Regions
# ============================================================================
# The chains take eight regions, four columns of two, each cut by count so
# that the chains come out balanced.
set columns [expr {$chain_count / 2}]

# Cuts units sorted on one coordinate into groups of the given sizes
proc cut_by_count {units index sizes} {
  set sorted [lsort -integer -index $index $units]
  set groups {}
  set filled 0
  set target 0
  set position 0
  foreach size $sizes {
    incr target $size
    set group {}
    while {$position < [llength $sorted] && $filled < $target} {
      set unit [lindex $sorted $position]
      lappend group $unit
      incr filled [llength [lindex $unit 2]]
      incr position
    }
    lappend groups $group
  }
  if {$position != [llength $sorted]} {
    error "scan_stitch: [expr {[llength $sorted] - $position}] units left after the cut"
  }
  return $groups
}

proc split_regions {units targets columns} {
  set column_sizes {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend column_sizes [expr {[lindex $targets [expr {2 * $column}]] + [lindex $targets [expr {2 * $column + 1}]]}]
  }
  set regions {}
  set column 0
  foreach group [cut_by_count $units 0 $column_sizes] {
    set row_sizes [lrange $targets [expr {2 * $column}] [expr {2 * $column + 1}]]
    lappend regions {*}[cut_by_count $group 1 $row_sizes]
    incr column
  }
  return $regions
}

proc even_split {total parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {($total * ($part + 1)) / $parts - ($total * $part) / $parts}]
  }
  return $sizes
}

proc centroid {units} {
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $units {
    set sum_x [expr {$sum_x + [lindex $unit 0]}]
    set sum_y [expr {$sum_y + [lindex $unit 1]}]
  }
  return [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]]
}

# The apb_clk flops join the chain of the region nearest to them, which takes
# that many fewer core flops.
set core_total [llength $core_flops]
set apb_total  [llength $apb_flops]
set lengths [even_split [expr {$core_total + $apb_total}] $chain_count]

set regions [split_regions $core_units [even_split $core_total $chain_count] $columns]
lassign [centroid $apb_units] apb_x apb_y
set apb_chain 0
set nearest inf
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [centroid [lindex $regions $chain]] x y
  set distance [expr {hypot($x - $apb_x, $y - $apb_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set apb_chain $chain
  }
}
# The sign-off's crossing rules name the scan_out pin behind the apb_clk flops
if {$apb_chain != $::env(SCAN_APB_CHAIN)} {
  error "scan_stitch: the apb_clk flops lie nearest chain $apb_chain, not chain $::env(SCAN_APB_CHAIN)"
}

set targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend targets [expr {[lindex $lengths $chain] - ($chain == $apb_chain ? $apb_total : 0)}]
}
set regions [split_regions $core_units $targets $columns]

# ============================================================================
# Order inside a region
# ============================================================================
# Serpentine over horizontal stripes. The stripe height sqrt(3 A / n) keeps
# the chain's wire near its least for n flops spread over an area A.
proc serpentine {units} {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set low_y [tcl::mathfunc::min {*}$ys]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low_y)}]
  set stripe [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $units]))}]

  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int(($y - $low_y) / $stripe)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $unit]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops {*}[lindex $entry 2 2]
  }
  return $flops
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [serpentine [lindex $regions $chain]]
}
set apb_order [serpentine $apb_units]

# ============================================================================
# Chain ends
# ============================================================================
# No scan_out pin may be unknown after reset. A core_clk chain ends on the
# spare flop nearest to its last flop, since a spare's D is tied and its
# state is known from the first clock edge. A flop that the reset decides is
# not enough there: the predictor's output data take their reset, then load
# unreset sums while the output is not valid, and a chain that ended on one
# left scan_out[0] unknown after reset. The apb_clk flops hold no spare, so
# their chain ends on a flop whose next state the reset decides, one whose D
# pin is driven by a gate that reads a reset net: the output of a reset
# synchronizer, or a buffer or inverter of it. Synchronizer stages never move.
set reset_nets {}
set frontier {}
foreach inst $flops {
  if {[regexp {rst_sync\.stage[23]_q} [plain_name $inst]]} {
    lappend frontier [[$inst findITerm QN] getNet]
  }
}
if {[llength $frontier] == 0} {
  error "scan_stitch: no reset synchronizer found"
}
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net]
  if {$net eq "NULL" || [dict exists $reset_nets [$net getName]]} continue
  dict set reset_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}

proc is_reset_flop {inst} {
  if {[regexp {sync.*\.stage[12]_q} [plain_name $inst]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && [dict exists $::reset_nets [[$input getNet] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc is_tied_spare {inst} {
  if {![regexp {^spare_.*_flop$} [plain_name $inst]]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in [list $::env(TIELO_CELL) $::env(TIEHI_CELL)]} {
      return 1
    }
  }
  return 0
}

proc end_on_known_flop {order label rule} {
  lassign [center [lindex $order end]] end_x end_y
  set best -1
  set nearest inf
  set index 0
  foreach inst $order {
    if {[$rule $inst]} {
      lassign [center $inst] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $index
      }
    }
    incr index
  }
  if {$best < 0} {
    error "scan_stitch: $label holds no flop for which $rule holds"
  }
  set chosen [lindex $order $best]
  return [list {*}[lreplace $order $best $best] $chosen]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $apb_chain} {
    lset chains $chain [end_on_known_flop [lindex $chains $chain] "chain $chain" is_tied_spare]
  }
}
set apb_order [end_on_known_flop $apb_order "the apb_clk flops" is_reset_flop]

# ============================================================================
# Stitching
# ============================================================================
set touched_nets {}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set buffer_master [$db findMaster $::env(BUFFER_CELL)]
set latch_master  [$db findMaster $::env(SCAN_LOCKUP_CELL)]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # Head: a buffer at the scan_in pin, unless one is there already
  set port "scan_in\[$chain\]"
  set in_net [port_net $port]
  set loads {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set head [output_net [[lindex $loads 0] getInst] Y]
  } elseif {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect $in_net
    set head [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $head
    place_at $buffer {*}[pin_location $port]
  } else {
    error "scan_stitch: $port already drives [llength $loads] pins"
  }

  # Body: QN of each flop to SI of the next
  set previous $head
  foreach inst $order {
    connect_input $inst SI $previous
    set previous [output_net $inst QN]
  }

  # The apb_clk flops follow a latch that opens on the low phase of the last
  # core_clk flop's clock, so that they shift after it whatever the skew.
  if {$chain == $apb_chain} {
    set last [lindex $order end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    place_at $latch {*}[center [lindex $apb_order 0]]
    foreach inst $apb_order {
      connect_input $inst SI $previous
      set previous [output_net $inst QN]
    }
    lappend order {*}$apb_order
    lset chains $chain $order
  }

  # Tail: a buffer at the scan_out pin. A buffer that drives the pin alone
  # already is kept, any other driver is cut off.
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm $port]
  set out_net [$bterm getNet]
  set buffer ""
  if {$out_net ne "NULL"} {
    set drivers {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] == 1 && [string match BUF* [[[lindex $drivers 0] getMaster] getName]]
        && [llength [$out_net getBTerms]] == 1 && [llength [$out_net getITerms]] == 1} {
      set buffer [lindex $drivers 0]
    } else {
      dict set touched_nets [$out_net getName] 1
      $bterm disconnect
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    set out_net [odb::dbNet_create $block scan_out_buffered_$chain]
    $bterm connect $out_net
    [$buffer findITerm Y] connect $out_net
    place_at $buffer {*}[pin_location $port]
  }
  connect_input $buffer A $previous
}

# Ties and buffers that fed only the old scan inputs go, back to their source
set pending [dict keys $touched_nets]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set removable 1
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      set removable 0
    }
  }
  if {$loads > 0 || !$removable} continue
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

global_connect

# ============================================================================
# Check by tracing
# ============================================================================
# Each chain is followed through the netlist from its scan_in pin to its
# scan_out pin, and must meet the planned flops in order.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc drives_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  return 0
}

proc trace_chain {chain} {
  set port "scan_out\[$chain\]"
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set found {}
  set steps 0
  while {![drives_port $net $port]} {
    set loads [net_loads $net]
    set next ""
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
        set next [[$inst findITerm QN] getNet]
      } elseif {$master eq $::env(SCAN_LOCKUP_CELL) && $pin eq "D"} {
        set next [[$inst findITerm Q] getNet]
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {[llength $loads] == 1 || ($output ne "NULL" && [drives_port $output $port])} {
          set next $output
        }
      }
    }
    if {$next eq "" || $next eq "NULL" || [incr steps] > [llength $::flops] + 8} {
      error "scan_stitch: chain $chain breaks after [llength $found] flops at net [$net getName]"
    }
    set net $next
  }
  return $found
}

set seen {}
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set traced [trace_chain $chain]
  if {$traced ne [lindex $chains $chain]} {
    error "scan_stitch: chain $chain traced differently from its plan"
  }
  foreach inst $traced {
    if {[dict exists $seen [$inst getName]]} {
      error "scan_stitch: [plain_name $inst] is in two chains"
    }
    dict set seen [$inst getName] 1
  }
  if {[regexp {\.stage1_q} [plain_name [lindex $traced end]]]} {
    error "scan_stitch: chain $chain ends on a synchronizer's first stage"
  }
  set last [lindex $traced end]
  if {![is_tied_spare $last] && !($chain == $apb_chain && [is_reset_flop $last])} {
    error "scan_stitch: chain $chain ends on [plain_name $last], whose state after reset is not known"
  }
  lappend lines [format "chain %d  %5d flops" $chain [llength $traced]]
}
if {[dict size $seen] != [llength $flops]} {
  error "scan_stitch: [expr {[llength $flops] - [dict size $seen]}] flops are in no chain"
}
foreach inst $flops {
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    error "scan_stitch: [plain_name $inst] has no scan enable"
  }
}

# ============================================================================
# Legalize and repair
# ============================================================================
# The SDC bounds the chain's crossing between the clocks only once the chain
# exists, so it is read again
read_constraints 0

# Both modes hold scan_en constant, and repair leaves a constant net alone. It
# is lifted here so that the enable's 17,000 loads get their buffer tree.
unset_case_analysis [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(BACKEND_SLEW_MARGIN) -cap_margin $::env(BACKEND_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================
set chain_file [open $::env(SCAN_PLACED_CHAIN_FILE) w]
puts $chain_file "# scan_chains_placed.txt : scan chain order by placement, written by flow/scan_stitch.tcl"
puts $chain_file "# Position 0 takes scan_in\[chain\], the last position drives scan_out\[chain\]."
puts $chain_file "# Every flop shifts its inverted QN, so each position inverts the data."
puts $chain_file "# The lockup latch scan_lockup sits in chain $apb_chain ahead of position [expr {[llength [lindex $chains $apb_chain]] - $apb_total}]."
puts $chain_file [format "# %-5s %8s  %s" chain position instance]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $chain_file [format "%7d %8d  %s" $chain $position [plain_name $inst]]
    incr position
  }
}
close $chain_file

lappend lines [format "core flops %5d  apb flops %3d in chain %d" $core_total $apb_total $apb_chain]
lappend lines {*}[report_slack scan]
write_report scan_stitch.txt $lines
foreach line $lines {
  puts $line
}

write_db $::env(RESULT_DIR)/scan_stitch.odb
