# ============================================================================
# string_match_unit.func.sdc -- functional mode constraints of the top level
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period @core_period@   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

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

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ============================================================================
# core_clk ports, from the mean clock arrival
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Issue link
set_input_delay  {*}$core -max @issue_link@ [get_ports {issue_valid issue_op*}]
set_input_delay  {*}$core -min 0   [get_ports {issue_valid issue_op*}]
set_output_delay {*}$core -max @issue_link@ [get_ports issue_ready]
set_output_delay {*}$core -min 0   [get_ports issue_ready]

# Load link
set_input_delay  {*}$core -max @load_link@ [get_ports load_*]
set_input_delay  {*}$core -min 0   [get_ports load_*]

# Result link
set_input_delay  {*}$core -max @result_link@ [get_ports result_ready]
set_input_delay  {*}$core -min 0   [get_ports result_ready]
set_output_delay {*}$core -max @result_link@ [get_ports {result_valid result_data*}]
set_output_delay {*}$core -min 0   [get_ports {result_valid result_data*}]

# First-match output
set_output_delay {*}$core -max @first_match@ [get_ports match_*]
set_output_delay {*}$core -min 0   [get_ports match_*]

# Scan chains: the lanes' on ports 0 to 47, the top's core chains on 49 to
# 71; port 48 is the ring chain's
set core_scan_in  {}
set core_scan_out {}
for {set port 0} {$port < 72} {incr port} {
  if {$port != 48} {
    lappend core_scan_in  "scan_in\[$port\]"
    lappend core_scan_out "scan_out\[$port\]"
  }
}
set_input_delay  {*}$core -max @other_in@ [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core -max @other_out@ [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]

# ============================================================================
# ring_clk ports, from the mean clock arrival
# ============================================================================
set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 4000 [get_ports {ring_in* ring_shift ring_update}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in* ring_shift ring_update}]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0    [get_ports ring_out*]

# Ring scan chain
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[48]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[48]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[48]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[48]}]

# ============================================================================
# Asynchronous resets
# ============================================================================
# Each reset pin reaches only the first stage of the two-register
# synchronizer of its domain. Bound the pin to that stage at one core period
# so that the release lands within one edge; the pin has no launching clock,
# so there is no hold to check.
set_max_delay @core_period@ -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay @core_period@ -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# Clock domain crossings
# ============================================================================
# The table request, its acknowledge and the copy request each enter a
# two-register synchronizer in the other domain. Bound each at one core
# period from its launch, without clock latency, so that it is sampled
# within one edge of the faster clock; the clocks are asynchronous, so hold
# across them has no meaning.
set_max_delay @core_period@ -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_table.u_req_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_table.u_req_sync.stage1_q*/D}]
set_max_delay @core_period@ -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ring.u_ack_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ring.u_ack_sync.stage1_q*/D}]
set_max_delay @core_period@ -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ring.u_copy_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ring.u_copy_sync.stage1_q*/D}]

# The core class table captures the shadow only while the synchronized
# request is high, at least two core edges after the request was launched
# together with the last shadow change. Bound the shadow at one core period
# so that every bit has settled a full period before that capture.
set_max_delay @core_period@ -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_table.class_table*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_table.class_table*/D}]
