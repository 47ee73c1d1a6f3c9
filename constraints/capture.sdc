# ============================================================================
# capture.sdc : scan capture mode constraints of meknes_lce
# ============================================================================
# Units are the kit's: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A speed grade's own SDC, read before this one, sets the core period; the
# released grade's figures stand without it.
if {![info exists core_period]} {
    set core_period 937.5
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Capture is at speed, launch off capture, so both clocks keep their
# functional periods. A slower stuck-at capture only relaxes setup.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Scan enable is low for the capture pulse, so the clock gates run on their
# functional enables and every register loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# Scan mode stays high, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The tester holds both reset ports inactive through capture. Without this,
# the bypassed ports would reach every reset register and clock gate enable
# as asynchronous inputs that no crossing lists.
set_case_analysis 1 [get_ports core_rst_n]
# Same for the ring reset, which reaches the ring node's registers.
set_case_analysis 1 [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Cache channels (core_clk, 375 ps outside)
# ----------------------------------------------------------------------------
# Functional ports keep their functional budgets against the at-speed clock.
# A tester that holds inputs steady and strobes outputs late needs less.
set core_outside [at_mean_arrival core_clk]

set cache_inputs [get_ports {cache_evict_valid cache_evict_addr* cache_evict_last cache_evict_data*
                             cache_fetch_valid cache_fetch_addr* cache_fetch_id*
                             cache_fill_ready}]
set cache_outputs [get_ports {cache_evict_ready cache_fetch_ready
                              cache_fill_valid cache_fill_id* cache_fill_last cache_fill_data*}]
set_input_delay  {*}$core_outside -max 375 $cache_inputs
set_input_delay  {*}$core_outside -min 0   $cache_inputs
set_output_delay {*}$core_outside -max 375 $cache_outputs
set_output_delay {*}$core_outside -min 0   $cache_outputs

# ----------------------------------------------------------------------------
# Memory controller channels (core_clk, 470 ps outside)
# ----------------------------------------------------------------------------
set mc_inputs [get_ports {mc_write_ready mc_read_ready
                          mc_return_valid mc_return_id* mc_return_format* mc_return_last mc_return_data*}]
set mc_outputs [get_ports {mc_write_valid mc_write_addr* mc_write_format* mc_write_last mc_write_data*
                           mc_read_valid mc_read_addr* mc_read_id*
                           mc_return_ready}]
set_input_delay  {*}$core_outside -max 470 $mc_inputs
set_input_delay  {*}$core_outside -min 0   $mc_inputs
set_output_delay {*}$core_outside -max 470 $mc_outputs
set_output_delay {*}$core_outside -min 0   $mc_outputs

# ----------------------------------------------------------------------------
# Register ring (ring_clk, 5 ns outside)
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data*}]

# ----------------------------------------------------------------------------
# Scan data pins
# ----------------------------------------------------------------------------
# As in functional mode, half a period of their chain's clock outside,
# rounded up to a whole picosecond.
set scan_outside [expr {ceil($core_period / 2)}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside -max $scan_outside $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max $scan_outside $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------
# A capture pulses one clock domain, or masks the registers of the other, so
# no path is launched and captured on one tester pulse and the crossings
# stay those of functional mode: the handshake holds its address, data and
# acknowledge while the synchronized request or acknowledge is high.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same handshake, the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are never pulsed together in capture, so hold across them is
# not timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same, the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
