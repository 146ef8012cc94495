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
set lines [report_slack tree]

repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(BACKEND_HOLD_MARGIN) -setup_margin $::env(BACKEND_SETUP_MARGIN) -verbose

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
