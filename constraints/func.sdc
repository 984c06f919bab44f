# CLOCKS
set clk_period 8.928
create_clock -name clk -period $clk_period [get_ports clk]

# Divided clocks are defined on the clock-mux outputs, after the divider flops, because
# the tree builder fails on a clock created on a divider's own output.
set clk_h_mux [get_cells u_clock_reset/u_clk_h_mux/* -filter "ref_name =~ sky130_fd_sc_hd__mux2*"]
create_generated_clock -name clk_h -source [get_ports clk] -divide_by 2 \
  [get_pins -of_objects $clk_h_mux -filter "direction == output"]

# clk_q toggles with clk_h rising edges, so it is a divide by 4 of clk on its own mux.
set clk_q_mux [get_cells u_clock_reset/u_clk_q_mux/* -filter "ref_name =~ sky130_fd_sc_hd__mux2*"]
create_generated_clock -name clk_q -source [get_ports clk] -divide_by 4 \
  [get_pins -of_objects $clk_q_mux -filter "direction == output"]

# FORWARDED CLOCKS
create_generated_clock -name clk_h_out -source [get_pins -of_objects $clk_h_mux -filter "direction == output"] \
  -master_clock clk_h -divide_by 1 [get_ports clk_h_out]
create_generated_clock -name clk_q_out -source [get_pins -of_objects $clk_q_mux -filter "direction == output"] \
  -master_clock clk_q -divide_by 1 [get_ports clk_q_out]

# UNCERTAINTY
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.54 [get_clocks {clk_h clk_h_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_h clk_h_out}]
set_clock_uncertainty -setup 1.07 [get_clocks {clk_q clk_q_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_q clk_q_out}]

# MODE
# Functional mode: the clock muxes pass the divided clocks and the reset bypass is off.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: clock gates follow their enables and no scan mux is in shift.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports s_axis_tready]

# SLEW LIMIT
# The SRAM views bar slews over 0.04 ns at their address and mask pins, which no cell
# meets. The flow reads copies of the views without that limit, and every pin is held
# to this one instead.
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# INGRESS STREAM (clk)
set stream_inputs [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$clk_mean -max 3.6 $stream_inputs
set_input_delay {*}$clk_mean -min 0.0 $stream_inputs
set_output_delay {*}$clk_mean -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$clk_mean -min 0.0 [get_ports s_axis_tready]

# WRITE MASTER (clk_h_out at its pin)
set write_inputs [get_ports m_axi_wr_* -filter "direction == input"]
set write_outputs [get_ports m_axi_wr_* -filter "direction == output"]
set_input_delay -clock clk_h_out -max 9.8 $write_inputs
set_input_delay -clock clk_h_out -min 0.0 $write_inputs
set_output_delay -clock clk_h_out -max 9.8 $write_outputs
set_output_delay -clock clk_h_out -min 0.0 $write_outputs

# READ MASTER (clk_h_out at its pin)
set read_inputs [get_ports m_axi_rd_* -filter "direction == input"]
set read_outputs [get_ports m_axi_rd_* -filter "direction == output"]
set_input_delay -clock clk_h_out -max 8.0 $read_inputs
set_input_delay -clock clk_h_out -min 0.0 $read_inputs
set_output_delay -clock clk_h_out -max 8.0 $read_outputs
set_output_delay -clock clk_h_out -min 0.0 $read_outputs

# EVENT PORT (clk_q_out at its pin)
set event_inputs [get_ports evt_* -filter "direction == input"]
set event_outputs [get_ports evt_* -filter "direction == output"]
set_input_delay -clock clk_q_out -max 14.3 $event_inputs
set_input_delay -clock clk_q_out -min 0.0 $event_inputs
set_output_delay -clock clk_q_out -max 14.3 $event_outputs
set_output_delay -clock clk_q_out -min 0.0 $event_outputs

# TEST PORTS (clk)
set test_budget [expr {0.4 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$clk_mean -max $test_budget $test_inputs
set_input_delay {*}$clk_mean -min 0.0 $test_inputs
set_output_delay {*}$clk_mean -max $test_budget [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0.0 [get_ports scan_out*]

# RESETS
set resets [get_ports {por_n mac_rst_n pcie_rst_n mgmt_rst_n}]
set_input_delay -clock clk 0.0 $resets

# The resets are asynchronous: each path from these pins, to reset pins and to the first
# synchronizer stages, must still settle within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from $resets

# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from $resets
