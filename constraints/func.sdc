# Oropesa-ISP functional mode

# Clocks
# The main clock runs at 103 MHz, or at 115 MHz (8.695 ns) in the fast grade, whose flow and sign-off give the period
# as CLK_PERIOD.
set clk_period 9.708
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ft_clk -period 7.518 [get_ports ft_clk]
set_clock_uncertainty -setup 0.226 [get_clocks ft_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ft_clk]

create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Test controls
# Scan shift and the reset bypass are off in this mode, so both controls are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ft_outside [at_mean_arrival ft_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Pixel input
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_sof pix_eol pix_emitter_on}]
set_input_delay {*}$clk_outside -max 3.9 $pixel_inputs
set_input_delay {*}$clk_outside -min 0.0 $pixel_inputs
set_output_delay {*}$clk_outside -max 3.9 [get_ports pix_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports pix_ready]

# RGB and IR outputs
set stream_inputs [get_ports {rgb_ready ir_ready}]
set stream_outputs [get_ports {rgb_data[*] rgb_valid rgb_sof rgb_eol ir_data[*] ir_valid ir_sof ir_eob}]
set_input_delay {*}$clk_outside -max 4.4 $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max 4.4 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# AXI4 manager
set axi_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay {*}$clk_outside -max 5.3 $axi_inputs
set_input_delay {*}$clk_outside -min 0.0 $axi_inputs
set_output_delay {*}$clk_outside -max 5.3 $axi_outputs
set_output_delay {*}$clk_outside -min 0.0 $axi_outputs

# Feedthrough
set ft_inputs [get_ports {ft_in_data[*] ft_in_ctrl[*] ft_in_valid ft_out_ready}]
set ft_outputs [get_ports {ft_in_ready ft_out_data[*] ft_out_ctrl[*] ft_out_valid}]
set_input_delay {*}$ft_outside -max 3.4 $ft_inputs
set_input_delay {*}$ft_outside -min 0.0 $ft_inputs
set_output_delay {*}$ft_outside -max 3.4 $ft_outputs
set_output_delay {*}$ft_outside -min 0.0 $ft_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 20.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 20.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Scan ports
# The chains are only shifted in the shift mode. Here scan_in reaches no register past scan_en = 0, and scan_out is
# given the pixel budget on its chain's clock, so that the port keeps a bound once the chains are stitched.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$clk_outside -max 3.9 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 3.9 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$ft_outside -max 3.4 [get_ports {scan_in[6]}]
set_input_delay {*}$ft_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$ft_outside -max 3.4 [get_ports {scan_out[6]}]
set_output_delay {*}$ft_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$cfg_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# Reset inputs
# The resets are asserted asynchronously and released through a synchronizer in each domain. We bound them to one
# main-clock period so that the release reaches the synchronizers and the test_mode bypass in time, and drop the hold
# check, which has no meaning for an asynchronous input.
set reset_inputs [get_ports {rst_n cfg_rst_n ft_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Register port crossing
# The request toggle, held request, acknowledge toggle, held read data and each side's reset state pass between
# cfg_clk and clk through two-stage synchronizers or are held stable while a toggle crosses. These are the only paths
# between the two clocks. We bound each to one main-clock period, so that held data settles before the toggle that
# qualifies it, and drop the hold check between asynchronous clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
