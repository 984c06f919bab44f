# CLOCKS
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]

# FORWARDED CLOCKS
# In shift the clock muxes pass clk, so the forwarded ports carry clk itself and are
# clock outputs as in functional mode, not data outputs.
create_generated_clock -name clk_h_out -source [get_ports clk] -divide_by 1 [get_ports clk_h_out]
create_generated_clock -name clk_q_out -source [get_ports clk] -divide_by 1 [get_ports clk_q_out]

# UNCERTAINTY
set_clock_uncertainty -setup 1.2 [get_clocks {clk clk_h_out clk_q_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk clk_h_out clk_q_out}]

# MODE
# Scan shift: the clock muxes pass clk, so every flop and SRAM is on the clk tree, and the
# domain resets follow por_n.
set_case_analysis 1 [get_ports test_mode]

# Scan shift: the scan muxes take the chain and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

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
set port_budget [expr {0.4 * $clk_period}]

# INPUTS
set clocked_inputs [get_ports {s_axis_* m_axi_* evt_* test_mode scan_en scan_in*} -filter "direction == input"]
set_input_delay {*}$clk_mean -max $port_budget $clocked_inputs
set_input_delay {*}$clk_mean -min 0.0 $clocked_inputs

# OUTPUTS
set data_outputs [get_ports {s_axis_* m_axi_* evt_* scan_out*} -filter "direction == output"]
set_output_delay {*}$clk_mean -max $port_budget $data_outputs
set_output_delay {*}$clk_mean -min 0.0 $data_outputs

# RESETS
set resets [get_ports {por_n mac_rst_n pcie_rst_n mgmt_rst_n}]
set_input_delay -clock clk 0.0 $resets

# The resets are asynchronous, and por_n drives every domain reset in test mode: each
# path from these pins must settle within the functional clk period.
set_max_delay 8.928 -ignore_clock_latency -from $resets

# Asynchronous resets have no hold relation to the clock.
set_false_path -hold -from $resets
