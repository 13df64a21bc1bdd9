# ==========================================================================
# rxbf_slice_shift.sdc: scan shift mode constraints
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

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

# Test mode bypasses the reset synchronizer, so rst_n reaches the flops
# directly. scan_en is left free, so that shift (scan_en high), capture at
# the tester's rate (scan_en low) and the scan_en tree itself are all timed.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high (inactive) for the whole shift, since a low
# rst_n would clear the chains through the bypass. In test mode rst_n drives
# the compute domain's reset pins directly and also reaches the fabric
# domain's synchronizer of the compute reset state; neither path switches
# during shift.
set_case_analysis 1 [get_ports rst_n]

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n adc* psum_in* dly*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in* scan_en test_mode}]

set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ==========================================================================
# Ports on clk
# ==========================================================================

set clk_outside [at_mean_arrival clk]
set clk_inputs  [get_ports {rst_n adc* psum_in* dly* scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set clk_outputs [get_ports {psum_out* scan_out[0] scan_out[1] scan_out[2]}]

set_input_delay  {*}$clk_outside -min 0.0  $clk_inputs
set_input_delay  {*}$clk_outside -max 10.0 $clk_inputs
set_output_delay {*}$clk_outside -min 0.0  $clk_outputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs

# ==========================================================================
# Ports on hclk
# ==========================================================================

set hclk_outside [at_mean_arrival hclk]
set hclk_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[3]}]
set hclk_outputs [get_ports {hrdata* hreadyout hresp scan_out[3]}]

set_input_delay  {*}$hclk_outside -min 0.0  $hclk_inputs
set_input_delay  {*}$hclk_outside -max 10.0 $hclk_inputs
set_output_delay {*}$hclk_outside -min 0.0  $hclk_outputs
set_output_delay {*}$hclk_outside -max 10.0 $hclk_outputs

# ==========================================================================
# Clocks from one tester timebase
# ==========================================================================

# The tester drives clk and hclk in phase from one 25 MHz timebase, so
# paths between them, scan_en to the flops of both clocks among them, are
# timed as synchronous paths of one shift period.
#
# Hold is not timed between registers of the two trees. No chain crosses
# between the clocks, and a capture cycle pulses one clock at a time, because
# the hclk tree is about 1 ns shorter than the clk tree and hclk to clk
# captures would miss hold. Ports are outside the exception: scan_en keeps its
# hold check, from its clk budget, at the flops and clock gates of both clocks.
set_false_path -hold -from [all_registers -clock clk]  -to [get_clocks hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]
