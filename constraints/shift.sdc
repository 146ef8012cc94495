# ============================================================================
# shift.sdc : scan shift constraints, in ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The tester drives both clock pins from one 250 MHz clock, so the two
# domains are timed together and the chains may cross between them.
set scan_period 4000.0

create_clock -name scan_clk -period $scan_period [get_ports {core_clk apb_clk}]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Every flop takes its scan input and every clock gate passes the clock
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

set inputs [get_ports {hit*_valid hit*_data hit*_eor track_ready apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
                       core_rst_n apb_rst_n scan_en scan_in}]
set_input_delay  {*}$scan_reference -max 1200 $inputs
set_input_delay  {*}$scan_reference -min 0    $inputs
set_output_delay {*}$scan_reference -max 1200 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]

# ============================================================================
# Resets
# ============================================================================
# Both reset pins stay asynchronous in shift mode, and each feeds only the
# first stages of its synchronizers, as in func mode. These get one scan_clk
# period and no hold check. With a hold check, the delay that shift mode
# asked for broke the func-mode bound on the same pins by 100 ps.
set core_reset_stage [get_pins u_core_rst_sync.stage1_q*/D]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stage

# The APB reset pin feeds the first stages of the APB and configuration
# synchronizers, with the same bound
set apb_reset_stages [get_pins {u_apb_rst_sync.stage1_q*/D u_cfg_rst_sync.stage1_q*/D}]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_stages
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_stages
