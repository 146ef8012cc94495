# ============================================================================
# common_be.tcl : loading shared by the stages after placement
# ============================================================================

# Reads a database with the SS and FF views of every cell and macro. The
# macros have a typical view only, which serves both corners.
proc load_design {odb} {
  set ::stage_start [clock seconds]
  set_thread_count $::env(THREADS)
  read_db $odb

  define_corners ss ff
  foreach lib $::env(BACKEND_SS_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(BACKEND_FF_LIBS) {
    read_liberty -corner ff $lib
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's clock estimate (51 ohm/um) is that of a thin layer. The
  # tree is routed on M5 and above, so it is estimated on M5.
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

  set_dont_use $::env(DONT_USE_CELLS)
}

# Reads the constraints. Once the tree is built the clocks are propagated,
# and the port budgets count from the registers' mean clock arrival.
proc read_constraints {{tree_built 1}} {
  set ::clock_tree_built $tree_built
  source $::env(FUNC_SDC)
}

# Extracts the routed wires with the kit's rules into a SPEF. Extraction
# strips the router's patch wires from the database in memory, so a stage
# calls it only after its write_db.
proc write_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Extracts as above and reads the SPEF at both corners. The kit has one rule
# set, so both read the same file.
proc read_extracted {spef} {
  write_extracted $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# Reads a SPEF at both corners around the constraints. The port budgets
# count from the register nearest the mean clock arrival, which the SDC
# picks from the parasitics it finds, so the SPEF comes first. It is read
# again after the SDC because a load set after it is timed wrongly until
# then. This is the order of the sign-off's timing.
proc read_input_parasitics {spef constraints} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  uplevel #0 $constraints
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# Hold repair alone may use the delay cells. A delay cell takes the place of
# a string of buffers but drives short loads only, so slew is repaired after
# the last hold round. The tool takes one delay cell for every path, and at SS
# it costs about 100 ps of setup, so paths that cannot afford it are repaired
# with buffers in a second pass.
proc repair_hold {margin args} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $margin -setup_margin $::env(BACKEND_SETUP_MARGIN) {*}$args
  set_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $margin -setup_margin $::env(BACKEND_SETUP_MARGIN) {*}$args
}

# Clock pins of the macros. Their data pins lose more hold from global to
# detailed route than the registers' pins do.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "macro_clock_pins: no macro has a clock pin"
  }
  return $pins
}

# Repairs hold with a margin for the registers and a larger one for the
# macros. The difference is held as extra hold uncertainty on the macros'
# clock pins during the repair only.
proc repair_hold_by_class {margin macro_margin args} {
  set pins [macro_clock_pins]
  set extra [expr {$macro_margin - $margin}]

  # A pin's uncertainty replaces its clock's, so it is the SDC's plus the
  # difference
  set channel [open $::env(FUNC_SDC)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_clock_uncertainty -hold\s+([0-9.]+)\s+\[all_clocks\]} $text -> uncertainty]} {
    error "repair_hold_by_class: no hold uncertainty on all clocks in $::env(FUNC_SDC)"
  }
  if {$extra > 0} {
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $pins
  }
  repair_hold $margin {*}$args
  if {$extra > 0} {
    unset_clock_uncertainty -hold $pins
  }
}

# Downsizes cells on paths with setup slack at SS. Synchronizer flops keep
# their size.
proc recover_power {percent} {
  set synchronizers [get_cells -quiet -hierarchical *sync*stage*]
  set_dont_touch $synchronizers
  repair_timing -recover_power $percent -setup_margin $::env(BACKEND_SETUP_MARGIN) -verbose
  unset_dont_touch $synchronizers
}

# Worst and total negative slack, setup at SS and hold at FF
proc report_slack {stage} {
  set lines {}
  foreach {check flag corner} {setup -max ss hold -min ff} {
    set wns [sta::worst_slack $flag -scene $corner]
    set tns [sta::total_negative_slack $flag -scene $corner]
    lappend lines [format "%-10s %-5s %-2s  wns %9.2f ps  tns %12.2f ps" $stage $check $corner $wns $tns]
  }
  return $lines
}

# Writes one of the stage reports
proc write_report {name lines} {
  set dir $::env(RESULT_DIR)/reports
  file mkdir $dir
  set channel [open $dir/$name w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}
