# ==============================================================================
# dimapur_ctx_shift.sdc
# Scan shift mode constraints (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives all three clock pins in phase at 100 MHz, so the three
# clocks share one waveform and are timed against each other.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name xb_clk   -period 10000 [get_ports xb_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM view is typical-only, so its delays carry 10% in place of the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------

set core_ref [at_mean_arrival core_clk]

# scan_en is held high by the tester during shift, but it is left free and
# timed here because its edges reach the scan flops of all three domains.
set_input_delay  {*}$core_ref -max 4000 [get_ports {scan_en rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$core_ref -min 0    [get_ports {scan_en rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_ref -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_ref -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# Streaming ports
set_input_delay  {*}$core_ref -max 4000 [get_ports {hp_valid hp_data[*] wl_valid wl_data[*] sci_ready sym_valid sym_data[*] lat_ready}]
set_input_delay  {*}$core_ref -min 0    [get_ports {hp_valid hp_data[*] wl_valid wl_data[*] sci_ready sym_valid sym_data[*] lat_ready}]
set_output_delay {*}$core_ref -max 4000 [get_ports {hp_ready wl_ready sci_valid sci_data[*] sym_ready lat_valid lat_data[*]}]
set_output_delay {*}$core_ref -min 0    [get_ports {hp_ready wl_ready sci_valid sci_data[*] sym_ready lat_valid lat_data[*]}]

# ------------------------------------------------------------------------------
# xb_clk ports
# ------------------------------------------------------------------------------

set xb_ref [at_mean_arrival xb_clk]

set_input_delay  {*}$xb_ref -max 4000 [get_ports {xb_in[*] scan_in[6]}]
set_input_delay  {*}$xb_ref -min 0    [get_ports {xb_in[*] scan_in[6]}]
set_output_delay {*}$xb_ref -max 4000 [get_ports {xb_out[*] scan_out[6]}]
set_output_delay {*}$xb_ref -min 0    [get_ports {xb_out[*] scan_out[6]}]

# ------------------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------------------

set reg_ref [at_mean_arrival reg_clk]

set_input_delay  {*}$reg_ref -max 4000 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set_input_delay  {*}$reg_ref -min 0    [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set_output_delay {*}$reg_ref -max 4000 [get_ports {reg_rdata[*] reg_ack scan_out[7]}]
set_output_delay {*}$reg_ref -min 0    [get_ports {reg_rdata[*] reg_ack scan_out[7]}]
