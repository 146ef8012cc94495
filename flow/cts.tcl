# ============================================================================
# cts.tcl : clock trees, trunk rule and timing repair at SS and FF
# ============================================================================
source [file dirname [info script]]/common_be.tcl

load_design $::env(RESULT_DIR)/scan_stitch.odb
read_constraints 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches meets a buffer of its own next to the pin, so that
# its load and drive do not depend on the logic behind it. The clock ports
# feed the tree instead. Setup repair after the tree runs without buffer
# removal, which would take these buffers out again; hold repair may add a
# delay between a pin and its buffer.
set core_box [$block getCoreArea]
proc port_location {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$::core_box xMin]), [$::core_box xMax])}]
  set y [expr {min(max($y, [$::core_box yMin]), [$::core_box yMax])}]
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set clock_port_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_port_names [get_full_name $source]
  }
}

# insert_buffer appends a number to the names that it is given, so each new
# buffer is found again from the port's net
proc buffer_on_port {bterm cell name} {
  set net [$bterm getNet]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -location [port_location $bterm] -buffer_name $name -net_name ${name}_net
  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match ${name}* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "cts: no buffer found on port [$bterm getName]"
  }
  # An output port's net may also feed logic inside, which stays on the
  # driver's side of the new buffer
  if {[$bterm getIoType] eq "OUTPUT"} {
    set inside [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $inside
      }
    }
  }
  return $buffer
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $name in $clock_port_names} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0} continue
  set safe [string map {[ _ ] _} $name]
  lappend port_buffers [[buffer_on_port $bterm $::env(PORT_BUFFER_CELL) port_buffer_$safe] getName]
}

# Each port's net now joins the pin to its buffer and nothing else
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_port_names} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] != 1 || ![string match port_buffer_* [[[lindex $iterms 0] getInst] getName]]} {
    error "cts: port [$bterm getName] meets more than its buffer"
  }
}
puts "cts: [llength $port_buffers] port buffers"

# ============================================================================
# Macro clocks off
# ============================================================================
# The tree builder puts macros, and clock gates that drive only macros, on a
# tree of their own that it balanced with long delay chains. A macro on the
# root leaves its net here, and so does the clock input of a macro's gate,
# which moves next to the macro's clock pin. Both rejoin the register tree
# once it is built.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
set detached [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} continue

    # The RTL's x1 gate gave a 0.5 ns slew on the macro's clock pin
    set driver [driver_of $net]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      if {[llength [$net getITerms]] != 2} {
        error "cts: the gate of [plain_name $inst] drives more than the macro"
      }
      $driver swapMaster $gate_master
      lassign [$iterm getAvgXY] found x y
      $driver setLocation $x $y
      set iterm [$driver findITerm CLK]
    }
    if {![dict exists $detached $iterm]} {
      dict set detached $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $detached] macro clock pins and gates taken off the tree"

# ============================================================================
# Clock tree
# ============================================================================
# The trunk gets its own rule below. With the builder's own rule, repair
# after the tree stopped on ODB-0445. Dummy loads are left out because the
# builder finds no master for the kit's clock inverter (CTS-0118).
repair_clock_inverters

clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# ============================================================================
# Macro clocks on
# ============================================================================
# Leaves below a clock gate stop with it, so only nets that the root reaches
# through tree buffers are taken.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    set driver [driver_of $net]
    if {$registers > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves [list $net {*}[$driver getLocation]]
    }
  }
  return $leaves
}

# Each macro's clock is driven from the net above the nearest leaf, so that
# its gate, or a buffer of its own placed at the pins, stands in for the leaf
# buffer and the macro is clocked with the registers. Hung on a leaf itself,
# the queue's pins saw a 0.1 ns slew.
detailed_placement

set groups [dict create]
dict for {iterm root_name} $detached {
  dict lappend groups [[$iterm getInst] getName] [list $iterm $root_name]
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set count 0
dict for {name members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [[lindex $member 0] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]

  set nearest inf
  foreach leaf [register_leaves [$block findNet [lindex $members 0 1]]] {
    lassign $leaf leaf_net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set net $leaf_net
    }
  }
  set parent [[[driver_of $net] findITerm A] getNet]

  set inst [[lindex $members 0 0] getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [lindex $members 0 0] connect $parent
  } else {
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$count]
    set clock_net [odb::dbNet_create $block macro_clock_$count]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    foreach member $members {
      [lindex $member 0] connect $clock_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts [format "cts: %-44s on %-36s %6.1f um from the leaf" [plain_name $inst] [$parent getName] \
    [expr {$nearest / $dbu}]]
}
global_connect

# ============================================================================
# APB clock latency
# ============================================================================
# The APB tree holds a few hundred registers and arrives about 230 ps before
# the core tree. In shift mode one tester clock drives both pins, so the APB
# registers then sit outside the port-skew window and the APB-to-core data
# paths miss hold by that much. Buffers between the apb_clk pin and its root
# delay the whole APB tree until its mean arrival at SS reaches the core's.
set ::clock_tree_built 1
proc clock_means {} {
  estimate_parasitics -placement
  return [list [mean_clock_arrival core_clk ss] [mean_clock_arrival apb_clk ss]]
}
lassign [clock_means] core_mean apb_mean
puts [format "cts: mean arrival at SS, core_clk %.1f ps, apb_clk %.1f ps" $core_mean $apb_mean]
set apb_port [$block findBTerm apb_clk]
set delay_buffers 0
set step 0.0
while {$apb_mean < $core_mean - $::env(APB_LATENCY_TOLERANCE)} {
  if {$delay_buffers >= $::env(APB_LATENCY_MAX_BUFFERS)} {
    error "cts: $delay_buffers delay buffers leave apb_clk [format %.1f [expr {$core_mean - $apb_mean}]] ps early"
  }
  # After the first buffer, add as many as the measured step says, less one
  set count 1
  if {$step > 0} {
    set count [expr {max(1, int(($core_mean - $apb_mean) / $step) - 1)}]
  }
  set before $apb_mean
  for {set i 0} {$i < $count} {incr i} {
    set buffer [buffer_on_port $apb_port $::env(CTS_ROOT_DELAY_CELL) apb_clk_delay_$delay_buffers]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr delay_buffers
  }
  lassign [clock_means] core_mean apb_mean
  set step [expr {max($step, ($apb_mean - $before) / $count)}]
  puts [format "cts: %d delay buffers, apb_clk %.1f ps against core_clk %.1f ps" $delay_buffers $apb_mean $core_mean]
}
set_dont_touch [get_cells -quiet apb_clk_delay_*]

# ============================================================================
# Trunk rule
# ============================================================================
# Nets of the tree that drive only tree buffers get double spacing. The kit's
# width tables allow no wire of double width on M4 to M7.
set widths {}
set spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend widths [$layer getName] [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getName] ni $clock_ports} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $loads == $buffers} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "cts: $trunk trunk nets on clock_trunk"

# ============================================================================
# Timing repair
# ============================================================================
detailed_placement
estimate_parasitics -placement

# The port budgets count from the mean arrival of the built tree
read_constraints 1
estimate_parasitics -placement

# ============================================================================
# Scan order
# ============================================================================
source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement
set lines [report_slack tree]
lappend lines {*}$order_lines

repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) -skip_buffer_removal -verbose

# ============================================================================
# Useful skew
# ============================================================================
# A register that still misses setup, and whose own outputs have slack to
# spare, gets its clock later by a buffer ahead of its clock pin, one at a
# time and at most USEFUL_SKEW_MAX each. USEFUL_SKEW_STEP is the delay of
# one buffer at SS; at FF it adds about half that, which the register's hold
# slack must cover, and the outputs keep 10 ps beyond the step. The input paths of the ingest's ready
# registers carry the port budget and a port buffer, and sizing did not close
# them.
proc violating_registers {} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set registers {}
  foreach name $names {
    set cell [get_cells -quiet -of_objects [get_pins $name]]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {$clock_pin ne "" && [get_full_name $cell] ni $registers} {
      lappend registers [get_full_name $cell]
    }
  }
  return $registers
}

set skew_buffers 0
set skewed [dict create]
for {set round 0} {$round < $::env(USEFUL_SKEW_MAX)} {incr round} {
  set changed 0
  foreach name [violating_registers] {
    set cell [get_cells $name]
    set spare inf
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set spare [expr {min($spare, [get_property $pin slack_max])}]
    }
    set hold inf
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "INF"} {
        set hold [expr {min($hold, $slack)}]
      }
    }
    if {$spare < $::env(USEFUL_SKEW_STEP) + 10 || $hold < $::env(USEFUL_SKEW_STEP) / 2.0} {
      puts [format "cts: %s keeps its clock, output slack %.1f ps, hold slack %.1f ps" $name $spare $hold]
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    set inst [sta::sta_to_db_inst $cell]
    insert_buffer -buffer_cell $::env(CTS_ROOT_DELAY_CELL) -net [get_nets -of_objects $clock_pin] \
      -load_pins $clock_pin -location [lmap v [$inst getLocation] {expr {double($v) / $dbu}}] \
      -buffer_name skew_buffer_$skew_buffers -net_name skew_net_$skew_buffers
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    incr skew_buffers
    incr changed
    dict incr skewed $name
  }
  if {$changed == 0} break
  estimate_parasitics -placement
}
dict for {name count} $skewed {
  puts [format "cts: %s clocked later by %d buffers" $name $count]
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_hold $::env(BACKEND_HOLD_MARGIN) -verbose

detailed_placement
check_placement
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
lappend lines {*}[report_slack cts]
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report cts.txt $lines
foreach line $lines {
  puts $line
}

write_db $::env(RESULT_DIR)/cts.odb
