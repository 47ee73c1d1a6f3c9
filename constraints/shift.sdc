# ============================================================================
# shift.sdc : scan shift mode constraints of meknes_lce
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
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Scan mode holds the reset synchronizers bypassed. Scan enable is timed
# from its port below.
set_case_analysis 1 [get_ports scan_mode]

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
# Scan chains
# ----------------------------------------------------------------------------
# The tester drives and samples the chains at 100 MHz with a fifth of the
# period outside, against the mean clock arrival of the chain's domain.
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside -max 2000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$ring_outside -max 2000 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# In launch off capture, scan_en falls after the last shift pulse and must
# reach every scan flip-flop and clock gate test enable before the launch
# pulse. It has the scan data pins' outside and is timed against both
# clocks, because it reaches the registers of both.
set_input_delay  {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_en]
set_input_delay  {*}$ring_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_outside -min 0    -add_delay [get_ports scan_en]
# The delay against ring_clk would meet core_clk's registers as a crossing
# under the handshake's one core period below. The core_clk delay times
# those registers, so this pairing is bounded to the shift period alone,
# with no hold check, as every crossing is.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
# Same, the delay against core_clk and ring_clk's registers.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# Functional ports are held or ignored by the tester while it shifts; they
# keep a fifth of the period outside so that every path stays timed.
set core_inputs  [get_ports {cache_* mc_*} -filter "direction == input"]
set core_outputs [get_ports {cache_* mc_*} -filter "direction == output"]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set_input_delay  {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data*}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# With the synchronizers bypassed the reset ports reach the registers
# directly; the tester holds them steady while it shifts, so they are bounded
# to one period and have no hold check.
set_max_delay 10000 -from [get_ports {core_rst_n ring_rst_n}]
# Reset ports are steady during shift.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------
# No chain crosses a clock domain; the handshake paths keep the functional
# bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same handshake, the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks have no phase relation, so hold across them is not timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same, the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
