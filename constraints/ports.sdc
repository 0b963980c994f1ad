# Port budgets, in ps and fF

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# North edge, pixel port from the frame-buffer DMA
set pixel_in [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -min 0 $pixel_in
set_input_delay {*}$core -max 400 $pixel_in
set_output_delay {*}$core -min 0 [get_ports pix_ready]
set_output_delay {*}$core -max 400 [get_ports pix_ready]

# South edge, result port to the entropy coder
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_input_delay {*}$core -max 330 [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 $result_out
set_output_delay {*}$core -max 330 $result_out

# West edge, AHB-Lite and the interrupt
# hresetn is released on an hclk edge by the fabric, so it gets the AHB input budget.
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] hresetn}]
set_input_delay {*}$fabric -min 0 $fabric_in
set_input_delay {*}$fabric -max 1100 $fabric_in
set fabric_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric -min 0 $fabric_out
set_output_delay {*}$fabric -max 1100 $fabric_out

# Scan, a fifth of the clock's period each way
# The hclk registers head chain 0, so scan_in[0] counts from hclk.
set core_scan [expr {0.2 * $clk_period}]
set fabric_scan [expr {0.2 * $hclk_period}]
set scan_core_in [get_ports {scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}$core -min 0 $scan_core_in
set_input_delay {*}$core -max $core_scan $scan_core_in
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -max $fabric_scan [get_ports {scan_in[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -max $core_scan [get_ports {scan_out[*]}]

# scan_en reaches the registers of both clocks, but it only changes while the
# tester runs them at 5 ns in phase, so we count it from clk alone. Counted from
# hclk as well, its paths to the clk registers fell under the hclk to clk
# crossing bound, which leaves its buffer tree a few hundred picoseconds.
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $core_scan [get_ports scan_en]
