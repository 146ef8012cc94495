# ============================================================================
# repair.tcl : design and setup repair at SS, then legalization
# ============================================================================
set_thread_count $::env(THREADS)

read_db $::env(RESULT_DIR)/global_place.odb

# The kit's logic views carry timing groups on outputs (STA-1212)
suppress_message STA 1212
foreach lib $::env(PHYS_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The shift-input tie is replaced when the chains are stitched
set_dont_touch [get_nets scan_si_tie]

estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
# The mode holds scan_en low by case analysis, which would leave its tree
# unbuffered. It is freed for the design repair only, because its paths are
# timed in shift mode, not against core_clk.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# ============================================================================
# Legalization
# ============================================================================
detailed_placement

# Spare cells go in among the legal cells and are legalized again
source [file dirname [info script]]/spares.tcl

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# The tie must stay editable for the chain stitching
unset_dont_touch [get_nets scan_si_tie]

write_db $::env(RESULT_DIR)/placed.odb
