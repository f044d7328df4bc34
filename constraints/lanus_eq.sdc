# Shared by func.sdc, shift.sdc and flow.sdc, which set the mode (func, shift or flow) in ::lanus_eq_mode.
# flow is func's clocks with scan_en and scan_mode left free, so that the flow also repairs shift paths.

set mode $::lanus_eq_mode
if {$mode ni {func shift flow}} {
  error "unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 13.0208
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# port_clk
if {$mode eq "shift"} {
  set port_period 40.0
} else {
  set port_period 50.0
}
create_clock -name port_clk -period $port_period [get_ports port_clk]
set_clock_uncertainty -setup 1.5 [get_clocks port_clk]
set_clock_uncertainty -hold 0.05 [get_clocks port_clk]

# test mode
if {$mode eq "func"} {
  # functional use: no shift, and the reset synchronizers in the reset paths
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode] ;# reset synchronizers not bypassed
}
if {$mode eq "shift"} {
  # scan shift: every flop takes its scan input, and the reset pins act directly
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode] ;# reset synchronizers bypassed
}

# environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM view is characterized up to 0.04 ns of input slew only. Its pin limit of 0.04 ns is dropped in
# the flow's copy, so this limit, which is also the view's own default, binds its inputs.
set_max_transition 0.5 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take twice the margin at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set port_outside [at_mean_arrival port_clk]

# samples
set sample_inputs [get_ports {smp_valid smp_frame smp_data[*]}]
set_input_delay {*}$core_outside -max 5.2 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# symbols
set_input_delay {*}$core_outside -max 6.0 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data[*] sym_last sym_half_slot[*]}]
set_output_delay {*}$core_outside -max 6.0 $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_outside -max 22.0 $register_inputs
set_input_delay {*}$port_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_outside -max 22.0 $register_outputs
set_output_delay {*}$port_outside -min 0.0 $register_outputs

# test
# Chains 0 to 7 shift in core_clk and chain 8 in port_clk. The tester's budget is 4 ns at each end.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$port_outside -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$port_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$port_outside -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {scan_out[8]}]

# test controls, free in the flow only
# The flow leaves scan_en and scan_mode free, so that both the functional and the scan inputs of every flop
# are timed and shift hold is repaired with the rest. Both sign-off modes hold the two pins constant, and the
# tester sets them with the clocks stopped, so their own paths only have to settle within half a shift
# cycle. Timed against the 13 ns core clock instead, the 6.3 mm tree of scan_en took the flow's repairs and
# figures on run 09. They count from core_clk's mean arrival, like the other core ports, which puts hold on
# their real paths. Their paths into port_clk's few registers are not timed: from the core clock's mean
# arrival they would be crossings whose 10 ns bound ignores clock latency, which no repair could meet.
if {$mode eq "flow"} {
  set test_controls [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_outside -max 0.0 $test_controls
  set_input_delay {*}$core_outside -min 0.0 $test_controls
  set_max_delay 20.0 -from $test_controls ;# half of the 40 ns shift cycle
  set_false_path -from $test_controls -to [get_clocks port_clk]
}

# resets
# The reset pins are asynchronous. Each is bounded so that it reaches its reset synchronizers, and with
# scan_mode every flop of its domain, within 10 ns of the pin. The bound counts from the clock's edge at the
# pin, because it ignores clock latency. Hold and removal are not checked, because the synchronizers retime
# both edges of a reset, and in scan the tester holds the pins still around the shift edges.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock port_clk 0.0 [get_ports port_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}] ;# both edges retimed inside

# crossings
# core_clk and port_clk are asynchronous. Every crossing ends in a two-flop synchronizer or is held data
# whose capture waits for a synchronized handshake, which takes at least two cycles of the faster clock.
# The held data is bounded to 10 ns, less than one core cycle, so it settles before the synchronized request
# or acknowledge can sample it. Hold is not checked, because no crossing is captured on a known edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk] ;# asynchronous capture
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk] ;# as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk] ;# asynchronous capture
