# ============================================================================
# ashtabula_func.sdc - functional mode constraints, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 904.2
set lane_period 32552
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 1000 [get_clocks lane${lane}_clk]
    set_clock_uncertainty -hold  10   [get_clocks lane${lane}_clk]
}

create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  10  [get_clocks apb_clk]

# Clock-path transition
# 80 ps is under a tenth of the core period and is the last point of the
# kit's slew tables before their step to 160 ps. It is also about what
# sign-off's 60 ps at the typical corner becomes at the slow one, where the
# tree's buffers switch 1.46 times slower. One tree serves both modes.
set_max_transition -clock_path 80 [all_clocks]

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

# Lanes, counted from the lane clock at its pin
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_ctrl]]
    set_input_delay -clock lane${lane}_clk -max 14000 $lane_inputs
    set_input_delay -clock lane${lane}_clk -min 2000  $lane_inputs
}

# Frame timing and report, counted from the mean core clock arrival
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 450 [get_ports {frame_pulse rpt_ready}]
set_input_delay  {*}$core_outside -min 0   [get_ports {frame_pulse rpt_ready}]
set_output_delay {*}$core_outside -max 450 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_outside -min 0   [get_ports {rpt_data[*] rpt_valid}]

# APB3
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Every crossing enters a synchronizer or a register whose load is qualified
# by one. Each is bounded from launch to capture without clock latency, and
# has no hold check, since the two clocks have no phase relation.
set gray_first_stages [get_pins -hierarchical {*write_pointer_sync/first_stage*/D *read_pointer_sync/first_stage*/D}]
set level_syncs [get_cells -hierarchical *_sync/first_stage* -filter "ref_name !~ DFFASR* && full_name !~ *pointer_sync*"]
set level_first_stages [get_pins -of_objects $level_syncs -filter "lib_pin_name == D"]

# Gray write and read pointers: the specification's 600 ps from the Gray
# register to the first synchronizer flop, which keeps bit-to-bit skew short
set_max_delay 600 -ignore_clock_latency -to $gray_first_stages
# Gray pointers: a hold check between unrelated clocks has no meaning
set_false_path -hold -to $gray_first_stages

# Levels and toggles through two flops: search, stopped, lane and core reset
# status, register request and acknowledge, within one core period
set_max_delay $core_period -ignore_clock_latency -to $level_first_stages
# Levels and toggles: a hold check between unrelated clocks has no meaning
set_false_path -hold -to $level_first_stages

# Elastic buffer words are read by the core only after the synchronized write
# pointer shows them, so they are bounded like a synchronizer input
set buffer_words [get_cells -hierarchical *g_entry*entry_word*]
set_max_delay $core_period -ignore_clock_latency -from $buffer_words -to [get_clocks core_clk]
# Buffer words: the held word has no hold requirement at the core
set_false_path -hold -from $buffer_words -to [get_clocks core_clk]

# The register request is held from its toggle until the acknowledge returns
set apb_request [get_cells -hierarchical apb/request_*DFF* -filter "full_name !~ *toggle*"]
set_max_delay $core_period -ignore_clock_latency -from $apb_request -to [get_clocks core_clk]
# Register request: held data, no hold requirement at the core
set_false_path -hold -from $apb_request -to [get_clocks core_clk]

# The read data is held from the acknowledge toggle until the next request
set core_read_data [get_cells -hierarchical registers/acknowledge_rdata*DFF*]
set_max_delay $core_period -ignore_clock_latency -from $core_read_data -to [get_clocks apb_clk]
# Register read data: held data, no hold requirement at the APB side
set_false_path -hold -from $core_read_data -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# Each asynchronous input gets a zero input delay on one clock, which gives the
# timer a start for the set_max_delay that bounds it
foreach {reset clock} {core_rst_n core_clk lane0_rst_n lane0_clk lane1_rst_n lane1_clk
                       lane2_rst_n lane2_clk lane3_rst_n lane3_clk apb_rst_n apb_clk} {
    set_input_delay 0 -clock $clock [get_ports $reset]
}
set reset_ports   [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n apb_rst_n}]
set static_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  0 -clock core_clk $static_inputs
set_output_delay 0 -clock core_clk [get_ports {scan_out[*]}]

# Resets assert asynchronously and release through the reset synchronizers,
# so only the route to the synchronizers is bounded
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Resets: the synchronizers take the release, no hold requirement at the pin
set_false_path -hold -from $reset_ports

# scan_en and scan_in are static in this mode, and scan_en reaches every
# scan flop and clock gate within one core period
set_max_delay $core_period -ignore_clock_latency -from $static_inputs
# scan_en and scan_in: static in this mode, no hold requirement
set_false_path -hold -from $static_inputs

# scan_out carries nothing in this mode and is bounded like scan_in
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out: unused in this mode, no hold requirement
set_false_path -hold -to [get_ports {scan_out[*]}]

# A chain that passes from one clock tree to another goes through a lockup
# latch on the launching tree. In this mode that hop is a crossing between
# unrelated clocks that carries no data. The latches exist from the chain
# stitching on, after global placement.
set lockup_latches [get_cells -quiet -hierarchical scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    # Lockup hops: bounded like any crossing
    set_max_delay $core_period -ignore_clock_latency -from $lockup_latches
    # Lockup hops: no hold requirement between unrelated clocks
    set_false_path -hold -from $lockup_latches
}
