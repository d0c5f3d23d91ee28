# routing capacity by layer
# M2 carries most pin access under the cell rows, and M3 the short hops from
# it, so both keep more room free than the stock 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# hold at the scan inputs, for this stage's repair
# A port's delays count from the register nearest its clock's mean arrival.
# This stage takes that register from the clock tree stage's estimates, and
# sign-off chooses it again on extracted parasitics, one corner at a time. In
# run 15 the path from scan_in[0] into the first flop of chain 0 had its input
# buffer alone for delay, and sign-off found 3 to 10 ps less hold on it than
# the stages before; no threshold swap was left for the ECO. The repair here
# therefore gives the scan inputs 10 ps more hold than the constraints ask.
# Sign-off reads constraints/func.sdc as it is written.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(KANO_SDC)
set_input_delay {*}$clk_arrival -min -10 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$pclk_arrival -min -10 [get_ports {scan_in[8]}]
