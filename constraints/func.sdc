# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift is off in this mode, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports s_axis_tready]
set_load 4 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_load 5 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their arcs take twice the OCV margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# record input
set record_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid rst_n}]
set_input_delay {*}$clk_arrival -max 410 $record_inputs
set_input_delay {*}$clk_arrival -min 0 $record_inputs
set_output_delay {*}$clk_arrival -max 410 [get_ports s_axis_tready]
set_output_delay {*}$clk_arrival -min 0 [get_ports s_axis_tready]

# flush output
set_input_delay {*}$clk_arrival -max 360 [get_ports m_axis_tready]
set_input_delay {*}$clk_arrival -min 0 [get_ports m_axis_tready]
set flush_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_arrival -max 360 $flush_outputs
set_output_delay {*}$clk_arrival -min 0 $flush_outputs

# apb
set apb_inputs [get_ports {apb_presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_arrival -max 2500 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_arrival -max 2500 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs

# scan, chains 0 to 7 on clk and chain 8 on pclk
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_arrival -max 2500 $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_arrival -max 2500 $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_arrival -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_arrival -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {scan_out[8]}]

# the tester drives and strobes the clk chains only in shift mode, at 10 ns, so their
# 2.5 ns budget has no setup check against the 909 ps clock here; hold stays checked
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_false_path -setup -to $clk_scan_outputs

# clk and pclk are asynchronous, and every crossing goes through a synchronizer or
# a handshake with held data, so it needs a bound on its delay but no hold check
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
