# ============================================================================
# sarez_scc_func.sdc : constraints of the functional mode
# ============================================================================
set pix_period  6.734
set ring_period 40.0
# One pix_clk period bounds every crossing and pix_rst_n, ring_rst_n one ring_clk period (see below).
set async_bound $pix_period

# ---- clocks --------------------------------------------------------------------------------------
create_clock -name pix_clk  -period $pix_period  [get_ports pix_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# 5% on-chip variation, early and late, on cells and nets.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- mode ------------------------------------------------------------------------------------------
# Functional mode: test_mode low keeps ring_clk on the ring domain (the clock mux's test input, pix_clk, is off).
set_case_analysis 0 [get_ports test_mode]
if {!([info exists ::flow_scan_en_free] && $::flow_scan_en_free)} {
  # Functional mode: scan_en low, so scan flops take their functional D and clock gates obey their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# ---- drivers and loads --------------------------------------------------------------------------
set clock_ports  [get_ports {pix_clk ring_clk}]
set s_axis_in    [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set m_axis_out   [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]
set ring_in      [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out     [get_ports {ring_out_data[*] ring_out_frame}]
set pix_misc_in  [get_ports {pix_rst_n test_mode scan_en scan_in[*]}]
set ring_misc_in [get_ports {ring_rst_n}]
set pix_misc_out [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $s_axis_in $ring_in $pix_misc_in $ring_misc_in]
set_load 0.040 $m_axis_out
set_load 0.020 [concat $ring_out $pix_misc_out]

# The kit's fanout limit, which the timer does not take from the Liberty default
set_max_fanout 8 [current_design]

# ---- port budgets, from the mean clock arrival ----------------------------------------------------
source /opt/signoff/sdc.tcl
set at_pix  [at_mean_arrival pix_clk]
set at_ring [at_mean_arrival ring_clk]

# Video stream in (west edge) and out (east edge), pix_clk.
set_input_delay  {*}$at_pix -max 2.7 $s_axis_in
set_input_delay  {*}$at_pix -min 0.0 $s_axis_in
set_output_delay {*}$at_pix -max 3.0 $m_axis_out
set_output_delay {*}$at_pix -min 0.0 $m_axis_out

# Ring node (north edge), ring_clk: half the ring period on each side.
set_input_delay  {*}$at_ring -max 20.0 $ring_in
set_input_delay  {*}$at_ring -min 0.0  $ring_in
set_output_delay {*}$at_ring -max 20.0 $ring_out
set_output_delay {*}$at_ring -min 0.0  $ring_out

# Every other port: 25% of its clock's period. Test pins and pix_rst_n belong to pix_clk
# (the scan clock enters on pix_clk), ring_rst_n to ring_clk.
set_input_delay  {*}$at_pix  -max [expr {0.25 * $pix_period}]  $pix_misc_in
set_input_delay  {*}$at_pix  -min 0.0 $pix_misc_in
set_input_delay  {*}$at_ring -max [expr {0.25 * $ring_period}] $ring_misc_in
set_input_delay  {*}$at_ring -min 0.0 $ring_misc_in
set_output_delay {*}$at_pix  -max [expr {0.25 * $pix_period}]  $pix_misc_out
set_output_delay {*}$at_pix  -min 0.0 $pix_misc_out

# ---- exceptions: clock-domain crossings ------------------------------------------------------------
# pix_clk and ring_clk are asynchronous. Every path between them ends on the first flop of a
# two-flop synchroniser (Gray pointers of the 4-entry command FIFO, the 4-phase request and
# acknowledge, quasi-static status bits) or on a held data word whose load enable comes from such
# a synchroniser, so it needs no clock relation, only a bound on its delay: one pix_clk period
# (6.734 ns) keeps Gray-coded pointer bits within one destination cycle of each other and leaves
# the full synchroniser period for resolution. Clock latency is left out, as it means nothing
# between unrelated clocks.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks pix_clk]  -to [get_clocks ring_clk]
# Same asynchronous crossing, ring_clk into pix_clk: bounded by one pix_clk period, as above.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# Hold between asynchronous clocks has no meaning: the synchronisers take any arrival time.
set_false_path -hold -from [get_clocks pix_clk]  -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning (ring_clk into pix_clk), as above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]

# ---- exceptions: asynchronous resets ---------------------------------------------------------------
# pix_rst_n is asynchronous: in func mode it reaches only the first flop of the pix_clk reset
# synchroniser and a plain bit synchroniser in the ring domain. Bound its delay by one pix_clk period,
# as for the other crossings. The bound counts from the port's 25% budget (1.68 ns), leaving 5 ns
# inside the block.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports pix_rst_n]
# pix_rst_n is asynchronous: hold against either clock is meaningless (the synchronisers re-time it).
set_false_path -hold -from [get_ports pix_rst_n]
# ring_rst_n is asynchronous: in func mode it reaches only the first flop of the ring_clk reset
# synchroniser. One ring_clk period bounds it, which also holds its 10 ns port budget.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous: hold is meaningless, the reset synchroniser re-times both edges.
set_false_path -hold -from [get_ports ring_rst_n]

# ---- exceptions: table read-back ------------------------------------------------------------------
# The table port captures a read's word three pix_clk edges after it loads read_curve. Neither
# read_curve nor the tiles' live_bank copies, which toggle on bank_swap, change at the two edges
# between (formal/read_hold.sv, make formal), so these selects have three cycles to reach
# response_data. The word registers in the tiles load one edge before the capture and keep the
# single-cycle check.
set read_selects [get_cells {u_table_port.read_curve* u_qual_hue.live_bank* u_qual_sat.live_bank*
  u_qual_luma.live_bank* u_grade_rotation.live_bank* u_grade_hue_gain.live_bank* u_grade_luma_gain.live_bank*}]
set read_words   [get_cells u_table_port.response_data*]
set_multicycle_path 3 -setup -from $read_selects -to $read_words
# Same read-back selects: hold stays at the launch edge.
set_multicycle_path 2 -hold  -from $read_selects -to $read_words
