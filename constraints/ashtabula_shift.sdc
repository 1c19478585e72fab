# ============================================================================
# ashtabula_shift.sdc - scan shift mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives one test clock into all six clock ports
set test_period 10000
set core_period 904.2

create_clock -name scan_clk -period $test_period \
    [get_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk apb_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Clock-path transition
# The functional mode's limit, since the same tree carries the test clock
set_max_transition -clock_path 80 [all_clocks]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# scan_en is high for the whole shift: every flop takes its scan input and
# every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# What moves while shifting
# ----------------------------------------------------------------------------
# The tester holds scan_en high, every reset released and every functional
# input still, and pulses the test clock. Data moves only from scan_in,
# through every chain hop (QN to SI, and through the lockup latches between
# trees) and out of scan_out, and all of these are timed here without any
# exception. The held inputs and outputs keep a budget against the test
# clock too. They carry no data while shifting, but the timer reads the scan
# flops' checks on D whatever SE is, so no exception is set on them either.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set test_outside [at_mean_arrival scan_clk]

# Scan ports
set_input_delay  {*}$test_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$test_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$test_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$test_outside -min 0    [get_ports {scan_out[*]}]

# Functional ports, which the tester holds while shifting
set held_inputs [get_ports {lane*_data[*] lane*_ctrl frame_pulse rpt_ready
                            apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set held_outputs [get_ports {rpt_data[*] rpt_valid apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$test_outside -max 2000 $held_inputs
set_input_delay  {*}$test_outside -min 0    $held_inputs
set_output_delay {*}$test_outside -max 2000 $held_outputs
set_output_delay {*}$test_outside -min 0    $held_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# A zero input delay gives the timer a start for the set_max_delay below
set reset_ports [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n apb_rst_n}]
set_input_delay 0 -clock scan_clk $reset_ports

# Resets assert asynchronously and release through the reset synchronizers,
# so only the route to the synchronizers is bounded
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Resets: the synchronizers take the release, no hold requirement at the pin
set_false_path -hold -from $reset_ports
