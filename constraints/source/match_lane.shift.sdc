# ============================================================================
# match_lane.shift.sdc -- scan shift mode constraints of the match lane
# ============================================================================

# ============================================================================
# core_clk
# ============================================================================
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The tester holds scan_en high for the whole shift, so every scan flop
# takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

set_input_delay  {*}$core -max 4250 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0    [all_inputs -no_clocks]
@lane_min_shift@
set_output_delay {*}$core -max 4250 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
