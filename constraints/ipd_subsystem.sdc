# CLOCKS
create_clock -name clk_core -period 20.000 [get_ports clk_core]
create_clock -name clk_time -period 8.000 [get_ports clk_time]

# One clock for the outputs of the eight engine gates, which carry clk_core with its own edges
create_generated_clock -name clk_engine -source [get_ports clk_core] -divide_by 1 \
  [get_pins {g_tap*.u_engine/gate/gclk}]

# The groups are asynchronous, but -allow_paths keeps the timebase crossing timed, so that
# its maximum delay below applies. Without it the group would cut that path like a false path.
set_clock_groups -asynchronous -allow_paths -group {clk_core clk_engine} -group {clk_time}

# CLOCK GATES
set_clock_gating_check -setup 0.500 -hold 0.200

# CROSSINGS
# Timebase Gray code, clk_time to clk_core (Specification, "Clock crossings", row 4)
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk_time] \
  -through [get_pins {u_time_sample/u_sync/d[*]}] -to [get_clocks clk_core]

# PPS limits, clk_core to clk_time, and their acknowledgement (rows 24 and 24a). The held word
# has no wrapper pin between its two flops, so its bound goes through the hold net.
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk_core] \
  -through [get_pins {u_pps/u_limits/request_sync/d}] -to [get_clocks clk_time]
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk_core] \
  -through [get_nets {u_pps/u_limits/hold*}] -to [get_clocks clk_time]
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks clk_time] \
  -through [get_pins {u_pps/u_limits/acknowledge_sync/d}] -to [get_clocks clk_core]

# PPS record, clk_time to clk_core, and its acknowledgement (rows 25 and 25a)
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks clk_time] \
  -through [get_pins {u_pps/u_record/request_sync/d}] -to [get_clocks clk_core]
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks clk_time] \
  -through [get_nets {u_pps/u_record/hold*}] -to [get_clocks clk_core]
set_max_delay 8.000 -ignore_clock_latency -from [get_clocks clk_core] \
  -through [get_pins {u_pps/u_record/acknowledge_sync/d}] -to [get_clocks clk_time]

# PPS lost bit and Gray counts, clk_time to clk_core (row 26)
set_max_delay 20.000 -ignore_clock_latency -from [get_clocks clk_time] \
  -through [get_pins {u_pps/u_status_sync/d[*]}] -to [get_clocks clk_core]

# CLK_CORE PORTS
# Earliest input arrival 0.2 ns and hold of the receiving flop 0.1 ns, both assumed

# Reset
set_input_delay -max 6.000 -clock clk_core [get_ports {rst_core_n}]
set_input_delay -min 0.200 -clock clk_core [get_ports {rst_core_n}]

# Taps
set_input_delay -max 6.000 -clock clk_core [get_ports {tap_word tap_valid tap_link_up tap_in_reset tap_link_down_event}]
set_input_delay -min 0.200 -clock clk_core [get_ports {tap_word tap_valid tap_link_up tap_in_reset tap_link_down_event}]
set_output_delay -max 6.000 -clock clk_core [get_ports {tap_ready}]
set_output_delay -min -0.100 -clock clk_core [get_ports {tap_ready}]

# Register port
set_input_delay -max 6.000 -clock clk_core [get_ports {reg_request_valid reg_request_write reg_request_address \
  reg_request_data reg_request_burst_start reg_request_burst_count}]
set_input_delay -min 0.200 -clock clk_core [get_ports {reg_request_valid reg_request_write reg_request_address \
  reg_request_data reg_request_burst_start reg_request_burst_count}]
set_output_delay -max 6.000 -clock clk_core [get_ports {reg_request_ready reg_response_valid reg_response_data \
  reg_response_refused}]
set_output_delay -min -0.100 -clock clk_core [get_ports {reg_request_ready reg_response_valid reg_response_data \
  reg_response_refused}]

# Record FIFO
set_input_delay -max 6.000 -clock clk_core [get_ports {rec_free}]
set_input_delay -min 0.200 -clock clk_core [get_ports {rec_free}]
set_output_delay -max 6.000 -clock clk_core [get_ports {rec_data rec_write}]
set_output_delay -min -0.100 -clock clk_core [get_ports {rec_data rec_write}]

# Reset requests
set_output_delay -max 6.000 -clock clk_core [get_ports {reset_core_pulse reset_time_pulse reset_bridge_pulse \
  reset_tap_pulse}]
set_output_delay -min -0.100 -clock clk_core [get_ports {reset_core_pulse reset_time_pulse reset_bridge_pulse \
  reset_tap_pulse}]

# Probe and trace registers
set_input_delay -max 6.000 -clock clk_core [get_ports {trace_reg_read_data}]
set_input_delay -min 0.200 -clock clk_core [get_ports {trace_reg_read_data}]
set_output_delay -max 6.000 -clock clk_core [get_ports {probe record_drop_start trace_reg_write trace_reg_address \
  trace_reg_write_data}]
set_output_delay -min -0.100 -clock clk_core [get_ports {probe record_drop_start trace_reg_write trace_reg_address \
  trace_reg_write_data}]

# CLK_TIME PORTS
# Power-on reset
set_input_delay -max 2.400 -clock clk_time [get_ports {rst_por_n}]
set_input_delay -min 0.200 -clock clk_time [get_ports {rst_por_n}]

# Timebase to the receive domains
set_output_delay -max 2.400 -clock clk_time [get_ports {time_gray_tap}]
set_output_delay -min -0.100 -clock clk_time [get_ports {time_gray_tap}]

# PPS INPUT
# pps has no clock. The zero input delay only gives the port a start point, and the maximum
# delay replaces the clk_time check with a bound on the route to the first synchronizer flop.
set_input_delay 0.000 -clock clk_time [get_ports {pps}]
set_max_delay 2.000 -ignore_clock_latency -from [get_ports {pps}] -through [get_pins {u_pps/u_sync/d}]

# Cut hold on the same path, because the zero arrival would be held against the clock latency of
# u_pps/u_sync. The false path covers hold only, so the maximum delay above still applies.
set_false_path -hold -from [get_ports {pps}] -through [get_pins {u_pps/u_sync/d}]

# TEST
set_case_analysis 0 [get_ports {test_enable}]
