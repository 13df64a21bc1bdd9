# ==========================================================================
# rxbf_slice_func.sdc: functional mode constraints
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period 10.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.3  [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==========================================================================
# Test pins
# ==========================================================================

# test_mode is strapped low in function, which keeps the reset synchronizer
# in the reset path. scan_en is left free, see the scan section below.
set_case_analysis 0 [get_ports test_mode]

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n adc* psum_in* dly*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in* scan_en test_mode}]

set_load 0.010 [get_ports {psum_out* scan_out*}]
set_load 0.020 [get_ports {hrdata* hreadyout hresp}]

source /opt/signoff/sdc.tcl

# ==========================================================================
# Compute interfaces on clk
# ==========================================================================

set clk_outside [at_mean_arrival clk]

# ADC samples, north edge
set_input_delay {*}$clk_outside -min 0.0 [get_ports adc*]
set_input_delay {*}$clk_outside -max 3.5 [get_ports adc*]

# Partial sums, west in and east out
set_input_delay  {*}$clk_outside -min 0.0 [get_ports psum_in*]
set_input_delay  {*}$clk_outside -max 4.0 [get_ports psum_in*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports psum_out*]
set_output_delay {*}$clk_outside -max 4.0 [get_ports psum_out*]

# Delay-increment stream from the die center
set_input_delay {*}$clk_outside -min 0.0 [get_ports dly*]
set_input_delay {*}$clk_outside -max 5.5 [get_ports dly*]

# The die releases rst_n synchronously to clk, in the same cycle for all
# sixteen slices, so its release is timed at the reset synchronizer
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$clk_outside -max 5.0 [get_ports rst_n]

# ==========================================================================
# AHB-Lite on hclk
# ==========================================================================

set hclk_outside [at_mean_arrival hclk]

# hresetn is released synchronously to hclk, as AHB-Lite defines
set_input_delay  {*}$hclk_outside -min 0.0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay  {*}$hclk_outside -max 9.0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$hclk_outside -max 9.0 [get_ports {hrdata* hreadyout hresp}]

# ==========================================================================
# Crossings between clk and hclk
# ==========================================================================

# Transfers cross over a four-phase request and acknowledge handshake. The
# held address, write data and read data are stable for at least two cycles
# of the receiving clock before its synchronized request or acknowledge lets
# them be sampled, so each crossing is bounded to one clk period instead of
# being timed between the asynchronous clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The receiving side samples these paths through two-stage synchronizers or
# holds them stable around its sampling edge, so there is no hold relation
# between the asynchronous clocks
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ==========================================================================
# Scan ports
# ==========================================================================

# The specification gives the scan ports no budget in function, so they get
# half a period. scan_en stays free, so that the flow also repairs hold on
# the shift paths between scan flops, which function shares. It fans out to
# every flop on both clocks, so its short budget keeps its tree inside the
# crossing bound of the hclk flops.
set_input_delay  {*}$clk_outside  -min 0.0  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$clk_outside  -max 5.0  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$clk_outside  -max 2.0  [get_ports scan_en]
set_output_delay {*}$clk_outside  -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$clk_outside  -max 5.0  [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$hclk_outside -min 0.0  [get_ports scan_in[3]]
set_input_delay  {*}$hclk_outside -max 10.0 [get_ports scan_in[3]]
set_output_delay {*}$hclk_outside -min 0.0  [get_ports scan_out[3]]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports scan_out[3]]

# In function scan_en is held low, like test_mode above. The sign-off run
# (which names its mode in SIGNOFF_MODE) states this by case analysis, so
# that it times the functional paths and not the static scan_en tree. The
# flow reads the same file without SIGNOFF_MODE and leaves scan_en free,
# so that it repairs the shift paths between scan flops with function; the
# shift constraints time those paths at 25 MHz in sign-off.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
