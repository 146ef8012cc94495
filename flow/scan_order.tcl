# ============================================================================
# scan_order.tcl : scan chains reordered by clock arrival
# ============================================================================
# Sourced by cts.tcl once the tree is built and the constraints are read with
# propagated clocks. Each chain keeps the flops that scan_stitch.tcl gave it.

# ============================================================================
# Chains as stitched
# ============================================================================
proc order_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set order_block   [ord::get_db_block]
set order_latch   [$order_block findInst scan_lockup]
set order_insts   [dict create]
foreach inst [$order_block getInsts] {
  dict set order_insts [order_name $inst] $inst
}
set order_chains  {}
set order_file    [open $::env(SCAN_PLACED_CHAIN_FILE)]
while {[gets $order_file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[scan $line "%d %d %s" chain position name] != 3} {
    error "scan_order: cannot read '$line' in $::env(SCAN_PLACED_CHAIN_FILE)"
  }
  if {![dict exists $order_insts $name]} {
    error "scan_order: $name of chain $chain is not in the block"
  }
  dict lappend order_chains $chain [dict get $order_insts $name]
}
close $order_file
if {$order_latch eq "NULL"} {
  error "scan_order: no lockup latch scan_lockup"
}

# ============================================================================
# Clock arrival at FF
# ============================================================================
# Arrivals are the mid-points of the early and late latency that the port
# budgets use too, in ps
set order_arrival [dict create]
set order_apb     [dict create]
foreach clock {core_clk apb_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    if {![dict exists $corners ff]} continue
    set name [order_name [sta::sta_to_db_inst [$pin instance]]]
    dict set order_arrival $name [sta::time_sta_ui [dict get $corners ff]]
    if {$clock eq "apb_clk"} {
      dict set order_apb $name 1
    }
  }
}

proc order_arrival_of {inst} {
  set name [order_name $inst]
  if {![dict exists $::order_arrival $name]} {
    error "scan_order: $name has no clock arrival at FF"
  }
  return [dict get $::order_arrival $name]
}

proc order_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Launch arrival minus capture arrival of every stitch, in ps
proc order_skews {order} {
  set skews {}
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    lappend skews [expr {[order_arrival_of $launch] - [order_arrival_of $capture]}]
  }
  return $skews
}

# ============================================================================
# Order inside a chain
# ============================================================================
# A stitch has almost no delay, so its hold slack follows the launch flop's
# clock arrival less the capture flop's. The flops are taken latest first,
# and each step takes the nearest unit whose arrival lies within the window
# below the latest one left. No stitch then sees its capture flop clocked
# more than the window after its launch flop.
proc order_sync_prefix {inst stage} {
  if {[regexp "^(.*sync.*)\\.stage${stage}_q" [order_name $inst] -> prefix]} {
    return $prefix
  }
  return ""
}

proc order_units {insts} {
  set second [dict create]
  foreach inst $insts {
    set prefix [order_sync_prefix $inst 2]
    if {$prefix ne ""} {
      dict set second $prefix $inst
    }
  }
  set units {}
  set paired {}
  foreach inst $insts {
    set prefix [order_sync_prefix $inst 1]
    if {$prefix eq ""} continue
    if {![dict exists $second $prefix]} {
      error "scan_order: [order_name $inst] has no second stage in its chain"
    }
    set partner [dict get $second $prefix]
    dict set paired [$partner getName] 1
    lappend units [list $inst $partner]
  }
  foreach inst $insts {
    if {[dict exists $paired [$inst getName]] || [order_sync_prefix $inst 1] ne ""} continue
    lappend units [list $inst]
  }
  return $units
}

proc order_by_arrival {insts window_ps} {
  set keyed {}
  foreach unit [order_units $insts] {
    lassign [order_center [lindex $unit 0]] x y
    lappend keyed [list [order_arrival_of [lindex $unit 0]] $x $y $unit]
  }
  set sorted [lsort -real -decreasing -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  set count [llength $sorted]
  set used [lrepeat $count 0]
  set front 0
  set order {}
  lassign [lindex $sorted 0] arrival x y
  while {$front < $count} {
    while {$front < $count && [lindex $used $front]} {
      incr front
    }
    if {$front == $count} break
    set floor [expr {[lindex $sorted $front 0] - $window_ps}]
    set best -1
    set nearest inf
    for {set index $front} {$index < $count} {incr index} {
      set entry [lindex $sorted $index]
      if {[lindex $entry 0] < $floor} break
      if {[lindex $used $index]} continue
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $index
      }
    }
    lset used $best 1
    set unit [lindex $sorted $best 3]
    lappend order {*}$unit
    lassign [order_center [lindex $unit end]] x y
  }
  return $order
}

# The chain's last flop stays last: a spare flop with D tied, or in the
# chain that carries the apb_clk flops, the flop that clocks the lockup latch
proc order_chain {insts window_ps} {
  set last [lindex $insts end]
  set body [lrange $insts 0 end-1]
  if {[llength $body] == 0} {
    return $insts
  }
  return [list {*}[order_by_arrival $body $window_ps] $last]
}

# ============================================================================
# Restitching
# ============================================================================
proc order_si_net {inst} {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan_order: [order_name $inst] has no scan input"
  }
  return $net
}

proc order_qn_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "scan_order: [order_name $inst] has no QN net"
  }
  return $net
}

proc order_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    dict set ::order_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
}

# The input of the last buffer on the way back from a scan_out pin to the
# chain's last flop
proc order_tail_buffers {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set buffers {}
  for {set steps 0} {$steps < 8} {incr steps} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $buffers] == 0} {
    error "scan_order: scan_out\[$chain\] has no buffer"
  }
  return $buffers
}

proc order_tail_iterm {chain} {
  return [[lindex [order_tail_buffers $chain] end] findITerm A]
}

set order_window   $::env(SCAN_ORDER_WINDOW)
set order_touched  [dict create]
set order_before   {}
set order_after    {}
set order_lines    {}
set order_final    [dict create]
set order_apb_flops {}
dict for {chain insts} $order_chains {
  set head [order_si_net [lindex $insts 0]]
  set tail [order_tail_iterm $chain]

  # The apb_clk flops form the chain's tail behind the lockup latch
  set split [llength $insts]
  set index 0
  foreach inst $insts {
    if {[dict exists $order_apb [order_name $inst]]} {
      set split [expr {min($split, $index)}]
    } elseif {$split < [llength $insts]} {
      error "scan_order: chain $chain has core_clk flops behind its apb_clk flops"
    }
    incr index
  }
  set parts [list [lrange $insts 0 $split-1]]
  if {$split < [llength $insts]} {
    if {$chain != $::env(SCAN_APB_CHAIN)} {
      error "scan_order: the apb_clk flops are in chain $chain, not chain $::env(SCAN_APB_CHAIN)"
    }
    lappend parts [lrange $insts $split end]
    lappend order_apb_flops {*}[lrange $insts $split end]
  }

  set order {}
  set previous $head
  set part_index 0
  foreach part $parts {
    if {$part_index == 1} {
      order_connect [$order_latch findITerm D] $previous
      set previous [[$order_latch findITerm Q] getNet]
    }
    set ordered [order_chain $part $order_window]
    lappend order_before {*}[order_skews $part]
    lappend order_after  {*}[order_skews $ordered]
    foreach inst $ordered {
      order_connect [$inst findITerm SI] $previous
      set previous [order_qn_net $inst]
    }
    lappend order {*}$ordered
    incr part_index
  }
  order_connect $tail $previous
  dict set order_final $chain $order
}

# Buffers left without loads by the restitching go
set pending [dict keys $order_touched]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$order_block findNet $name]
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
  if {$loads > 0} continue
  foreach driver $drivers {
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    puts "scan_order: [order_name $driver] drove only old scan inputs and is removed"
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Check by tracing
# ============================================================================
# Each chain is followed from its scan_in pin through SI pins, the lockup
# latch and buffers to its scan_out pin, and must meet the planned order.
proc order_trace {chain} {
  set block [ord::get_db_block]
  set port "scan_out\[$chain\]"
  set tail [order_tail_buffers $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set found {}
  set steps 0
  while {1} {
    set ends 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set ends 1
      }
    }
    if {$ends} break
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
        set next [[$inst findITerm QN] getNet]
      } elseif {$inst eq $::order_latch && $pin eq "D"} {
        set next [[$inst findITerm Q] getNet]
      } elseif {[string match BUF* $master]} {
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 1 || $inst in $tail} {
          set next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL" || [incr steps] > 100000} {
      error "scan_order: chain $chain breaks after [llength $found] flops at net [$net getName]"
    }
    set net $next
  }
  return $found
}

dict for {chain order} $order_final {
  set traced [order_trace $chain]
  if {$traced ne $order} {
    error "scan_order: chain $chain traced differently from its new order"
  }
  if {[lsort [dict get $order_chains $chain]] ne [lsort $order]} {
    error "scan_order: chain $chain changed its flops"
  }
  if {[regexp {\.stage1_q} [order_name [lindex $order end]]]} {
    error "scan_order: chain $chain ends on a synchronizer's first stage"
  }
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    set prefix [order_sync_prefix $launch 1]
    if {$prefix ne "" && [order_sync_prefix $capture 2] ne $prefix} {
      error "scan_order: [order_name $launch] shifts into [order_name $capture], not its second stage"
    }
  }
}

# ============================================================================
# Chain file and summary
# ============================================================================
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# scan_chains.txt : scan chain order after the clock tree, written by flow/scan_order.tcl"
puts $chain_file "# Position 0 takes scan_in\[chain\], the last position drives scan_out\[chain\]."
puts $chain_file "# Every flop shifts its inverted QN, so each position inverts the data."
dict for {chain order} $order_final {
  set apb_count 0
  foreach inst $order {
    if {$inst in $order_apb_flops} {
      incr apb_count
    }
  }
  if {$apb_count > 0} {
    puts $chain_file "# The lockup latch scan_lockup sits in chain $chain ahead of position [expr {[llength $order] - $apb_count}]."
  }
}
puts $chain_file [format "# %-5s %8s  %s" chain position instance]
dict for {chain order} $order_final {
  set position 0
  foreach inst $order {
    puts $chain_file [format "%7d %8d  %s" $chain $position [order_name $inst]]
    incr position
  }
}
close $chain_file

proc order_summary {label skews window_ps} {
  set late 0
  set over 0
  set worst 0.0
  foreach skew $skews {
    if {$skew < 0} {
      incr late
    }
    if {$skew < -$window_ps} {
      incr over
    }
    set worst [expr {min($worst, $skew)}]
  }
  return [format "scan order %-7s %5d stitches, %5d captured later than launched, %4d by more than %.1f ps, worst %.1f ps" \
            $label [llength $skews] $late $over $window_ps $worst]
}
lappend order_lines [order_summary placed  $order_before $order_window]
lappend order_lines [order_summary ordered $order_after  $order_window]
foreach line $order_lines {
  puts $line
}
