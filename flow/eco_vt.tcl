# ============================================================================
# eco_vt.tcl : threshold swap on the routed database
# ============================================================================
source [file dirname [info script]]/common_be.tcl

load_design $::env(ECO_VT_INPUT)

# The ECO round's extraction of this database. Extracting here would drop
# the router's patch wires from the database written below.
read_input_parasitics $::env(ECO_VT_SPEF) {
  read_constraints
}

set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(BACKEND_SETUP_MARGIN)
set hold_floor $::env(BACKEND_HOLD_MARGIN)

set lines [report_slack before]

# ============================================================================
# Swap
# ============================================================================
# RVT and LVT cells share one footprint and one set of pin shapes, so the
# wires stay as they are. Each pass takes the combinational RVT cells of the
# paths that end under the target at SS, and gives back any swap that a hold
# path at FF then needs.
proc lvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name] || [regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|FILL|DECAP)} $name]} {
    return ""
  }
  set twin [string range $name 0 end-1]L
  if {[$::db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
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

set swapped [dict create]
set given_back [dict create]
for {set pass 1} {$pass <= $::env(VT_SWAP_PASSES)} {incr pass} {
  set this_pass {}
  foreach path_end [find_timing_paths -path_delay max -scene ss -slack_max $target \
                      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    foreach inst [path_insts $path_end] {
      set twin [lvt_twin $inst]
      if {$twin ne "" && ![dict exists $given_back [$inst getName]]} {
        dict set swapped [$inst getName] [[$inst getMaster] getName]
        replace_cell [$inst getName] [lindex [get_lib_cells */$twin] 0]
        lappend this_pass $inst
      }
    }
  }
  if {[llength $this_pass] == 0} {
    break
  }

  # Give back swaps on hold paths under the floor
  foreach path_end [find_timing_paths -path_delay min -scene ff -slack_max $hold_floor \
                      -group_path_count 2000 -endpoint_path_count 1] {
    foreach inst [path_insts $path_end] {
      set name [$inst getName]
      if {[dict exists $swapped $name] && [[$inst getMaster] getName] ne [dict get $swapped $name]} {
        replace_cell $name [lindex [get_lib_cells */[dict get $swapped $name]] 0]
        dict set given_back $name 1
      }
    }
  }
  lappend lines [format "pass %-5d %d cells to LVT, worst setup ss %.2f ps, worst hold ff %.2f ps" $pass \
                   [llength $this_pass] [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
}

set kept 0
dict for {name master} $swapped {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    incr kept
  }
}
lappend lines [format "%-10s %d cells swapped to LVT, %d given back for hold" eco_vt $kept [dict size $given_back]]

# Fill takes the implant of the cells beside it, so it is placed again
remove_fillers
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_VT_OUTPUT)

# ============================================================================
# Reports
# ============================================================================
lappend lines {*}[report_slack after]
lappend lines [format "%-10s %-5s %-2s  wns %9.2f ps" after hold ss [sta::worst_slack -min -scene ss]]
lappend lines "runtime    [expr {[clock seconds] - $::stage_start}] s"
write_report eco_vt.txt $lines
foreach line $lines {
  puts $line
}
