# ============================================================================
# match_lane.func.sdc -- functional mode constraints of the match lane
# ============================================================================

# ============================================================================
# core_clk
# ============================================================================
create_clock -name core_clk -period @core_period@ [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Scan shift is off in functional operation, so the scan muxes and the test
# enables of the clock gates stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only (0.7 V, 25 C), which stands in for the
# slow and fast corners with 10% each way: their delay arcs are derated to
# 0.90 early and 1.10 late, and their setup and hold checks are raised by
# 10% (50 ps to 55 ps each). Figures that rest on the banks are estimates.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ============================================================================
# Lane ports, from the mean clock arrival
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Commands from the beat sequencer
set_input_delay  {*}$core -max @lane_command@ [get_ports {rd_* ld_* push_* drain_*}]
set_input_delay  {*}$core -min @lane_min_command@ [get_ports {rd_* ld_* push_* drain_*}]

# Hold copy and reset
set_input_delay  {*}$core -max @lane_hold@ [get_ports hold]
set_input_delay  {*}$core -min @lane_min_hold@ [get_ports hold]
set_input_delay  {*}$core -max @lane_rst@ [get_ports rst]
set_input_delay  {*}$core -min @lane_min_rst@ [get_ports rst]

# Load data from the load register
set_input_delay  {*}$core -max @lane_wr_data@ [get_ports wr_data*]
set_input_delay  {*}$core -min @lane_min_wr_data@ [get_ports wr_data*]

# Class table
set_input_delay  {*}$core -max @lane_class_table@ [get_ports class_table*]
set_input_delay  {*}$core -min @lane_min_class_table@ [get_ports class_table*]

# Carry across lanes
set_input_delay  {*}$core -max @lane_carry_in@ [get_ports carry_in*]
set_input_delay  {*}$core -min @lane_min_carry_in@ [get_ports carry_in*]
set_output_delay {*}$core -max @lane_end_state@ [get_ports end_state*]
set_output_delay {*}$core -min 0   [get_ports end_state*]

# Result slice and first match
set_output_delay {*}$core -max @lane_result@ [get_ports result*]
set_output_delay {*}$core -min 0   [get_ports result*]
set_output_delay {*}$core -max @lane_first_match@ [get_ports {first_found first_byte*}]
set_output_delay {*}$core -min 0   [get_ports {first_found first_byte*}]

# Scan chains
set_input_delay  {*}$core -max @lane_scan_in@ [get_ports scan_in*]
set_input_delay  {*}$core -min @lane_min_scan_in@ [get_ports scan_in*]
set_output_delay {*}$core -max @lane_scan_out@ [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# The scan inputs reach only the SI pins of scan flops, whose enable is held
# at 0 above, so no functional edge captures them: their setup goes
# unchecked here and their hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
