# Memory test mode constraints
# Written by make handoff (scripts/handoff_sdc.tcl) from constraints/mbist.sdc and the
# final layout at the slow corner (SS). Do not edit.

# clk and tck
# The memory test runs at speed, so clk keeps its functional period.
set clk_period 943.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 40000.0 [get_ports tck]
set_clock_uncertainty -setup 28.0 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk tck}]

# Hold scan_en low, so the scan multiplexers and the test enables of the
# clock gates are out of the timing.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [get_ports *]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get 10% in place of 5%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# port budgets from the mean clock arrival
# Each budget counts from the register clock pin nearest the mean arrival
# at this corner, with the clocks propagated through the built tree.
set_propagated_clock [all_clocks]
# clk: mean 285.5 ps, this pin 0.00 ps from it
set clk_outside [list -clock clk -reference_pin [get_pins {u_core.u_tag_state.beat_valid[34]$_DFFE_PP_/CLK}]]
# tck: mean 157.8 ps, this pin 0.00 ps from it
set tck_outside [list -clock tck -reference_pin [get_pins {u_tap.done_held$_DFF_PN0_/CLK}]]

proc ports_of {pattern direction} {
  get_ports $pattern -filter "direction == $direction"
}

# north edge, AXI4 read channel
set_input_delay {*}$clk_outside -max 420.0 [ports_of axi_* input]
set_input_delay {*}$clk_outside -min 0.0 [ports_of axi_* input]
set_output_delay {*}$clk_outside -max 420.0 [ports_of axi_* output]
set_output_delay {*}$clk_outside -min 0.0 [ports_of axi_* output]

# south edge, response stream and credits
set_input_delay {*}$clk_outside -max 380.0 [ports_of rsp_* input]
set_input_delay {*}$clk_outside -min 0.0 [ports_of rsp_* input]
set_output_delay {*}$clk_outside -max 380.0 [ports_of rsp_* output]
set_output_delay {*}$clk_outside -min 0.0 [ports_of rsp_* output]

# west edge, request and configuration stream
set_input_delay {*}$clk_outside -max 470.0 [ports_of req_* input]
set_input_delay {*}$clk_outside -min 0.0 [ports_of req_* input]
set_output_delay {*}$clk_outside -max 470.0 [ports_of req_* output]
set_output_delay {*}$clk_outside -min 0.0 [ports_of req_* output]

# east edge, scan ports
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget [ports_of scan_* input]
set_input_delay {*}$clk_outside -min 0.0 [ports_of scan_* input]
set_output_delay {*}$clk_outside -max $scan_budget [ports_of scan_* output]
set_output_delay {*}$clk_outside -min 0.0 [ports_of scan_* output]

# east edge, test access port
# TDO leaves a falling-edge register, so it has half a tck period to the
# budget of the next rising edge.
set tap_budget [expr {0.3 * 40000.0}]
set_input_delay {*}$tck_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_outside -min 0.0 [get_ports {tdo tdo_en}]

# Bound rst_n and trst_n, which assert asynchronously, to one functional
# clk period from the pin. Their release is synchronized inside, so they
# get no hold check.
set reset_bound 943.0
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# The start bit crosses from tck into the two-stage synchronizer of the
# memory test controller. Bound it to one clk period in place of a hold
# check, since the two clocks are asynchronous.
set crossing_bound 943.0
set start_bit [get_cells u_tap.mbist_start*]
set start_sync [get_cells u_mbist.u_start_sync.first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from $start_bit -to $start_sync
set_false_path -hold -from $start_bit -to $start_sync

# Done crosses from clk into the synchronizer of the TAP, bounded as above.
set done_bit [get_cells u_mbist.done*]
set done_sync [get_cells u_tap.u_done_sync.first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from $done_bit -to $done_sync
set_false_path -hold -from $done_bit -to $done_sync

# The fail bits change only at the end of a test, before done rises, and
# the TAP copies them only on the tck edge after its synchronized done has
# risen. Give them the same bound as done, so they settle before that edge.
set fail_bits [get_cells u_mbist.fail_frozen*]
set fail_copy [get_cells u_tap.fail_held*]
set_max_delay $crossing_bound -ignore_clock_latency -from $fail_bits -to $fail_copy
set_false_path -hold -from $fail_bits -to $fail_copy
