# ==============================================================================
# dimapur_ctx_func.sdc
# Functional mode constraints (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name xb_clk   -period 1250 [get_ports xb_clk]
create_clock -name reg_clk  -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 40  [get_clocks xb_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is timed in its own mode, so the scan enable is held off here.
set_case_analysis 0 [get_ports scan_en]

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

# Hyperprior in
set_input_delay  {*}$core_ref -max 450 [get_ports {hp_valid hp_data[*]}]
set_input_delay  {*}$core_ref -min 0   [get_ports {hp_valid hp_data[*]}]
set_output_delay {*}$core_ref -max 450 [get_ports hp_ready]
set_output_delay {*}$core_ref -min 0   [get_ports hp_ready]

# Weight load
set_input_delay  {*}$core_ref -max 500 [get_ports {wl_valid wl_data[*]}]
set_input_delay  {*}$core_ref -min 0   [get_ports {wl_valid wl_data[*]}]
set_output_delay {*}$core_ref -max 500 [get_ports wl_ready]
set_output_delay {*}$core_ref -min 0   [get_ports wl_ready]

# Scale indices out and symbols in
set_input_delay  {*}$core_ref -max 400 [get_ports {sci_ready sym_valid sym_data[*]}]
set_input_delay  {*}$core_ref -min 0   [get_ports {sci_ready sym_valid sym_data[*]}]
set_output_delay {*}$core_ref -max 400 [get_ports {sci_valid sci_data[*] sym_ready}]
set_output_delay {*}$core_ref -min 0   [get_ports {sci_valid sci_data[*] sym_ready}]

# Latents out
set_input_delay  {*}$core_ref -max 550 [get_ports lat_ready]
set_input_delay  {*}$core_ref -min 0   [get_ports lat_ready]
set_output_delay {*}$core_ref -max 550 [get_ports {lat_valid lat_data[*]}]
set_output_delay {*}$core_ref -min 0   [get_ports {lat_valid lat_data[*]}]

# Reset and scan chains 0 to 5
set_input_delay  {*}$core_ref -max 500 [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$core_ref -min 0   [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_ref -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_ref -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# ------------------------------------------------------------------------------
# xb_clk ports
# ------------------------------------------------------------------------------

set xb_ref [at_mean_arrival xb_clk]

# Crossing bus
set_input_delay  {*}$xb_ref -max 625 [get_ports xb_in[*]]
set_input_delay  {*}$xb_ref -min 0   [get_ports xb_in[*]]
set_output_delay {*}$xb_ref -max 625 [get_ports xb_out[*]]
set_output_delay {*}$xb_ref -min 0   [get_ports xb_out[*]]

# Scan chain 6
set_input_delay  {*}$xb_ref -max 625 [get_ports scan_in[6]]
set_input_delay  {*}$xb_ref -min 0   [get_ports scan_in[6]]
set_output_delay {*}$xb_ref -max 625 [get_ports scan_out[6]]
set_output_delay {*}$xb_ref -min 0   [get_ports scan_out[6]]

# ------------------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------------------

set reg_ref [at_mean_arrival reg_clk]

# Register port
set_input_delay  {*}$reg_ref -max 2500 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_ref -min 0    [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_ref -max 2500 [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$reg_ref -min 0    [get_ports {reg_rdata[*] reg_ack}]

# Scan chain 7
set_input_delay  {*}$reg_ref -max 2500 [get_ports scan_in[7]]
set_input_delay  {*}$reg_ref -min 0    [get_ports scan_in[7]]
set_output_delay {*}$reg_ref -max 2500 [get_ports scan_out[7]]
set_output_delay {*}$reg_ref -min 0    [get_ports scan_out[7]]

# ------------------------------------------------------------------------------
# Register bridge crossings
# ------------------------------------------------------------------------------

# core_clk and reg_clk are asynchronous. Their only paths are the bridge
# handshake into its synchronizers, the request and read words that the
# handshake holds stable, and rst_n into its reg_clk synchronizer. The
# handshake paths are bounded to one core_clk period, well inside its
# settling time.

# Acknowledge and read word into the port side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# rst_n reaches the port side only through the reg_clk reset synchronizer,
# and the core is held in reset until that synchronizer reports it. Its input
# delay counts from the core tree's mean arrival, which the latency-free bound
# above leaves out, so it is bounded to one reg_clk period instead.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk]
# No hold check into the port side, since the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Request and held request word into the core side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check into the core side, since the clocks are asynchronous
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
