create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Abstract views are written with no driver on the inputs, because the top times its own
# buffer into every pin and a driver here would be counted twice.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
source constraints/xpc_environment.sdc

source /opt/signoff/sdc.tcl

# symbols and errors from the spine's row registers
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports {sym_valid sym_own* sym_lo* sym_hi* err_in*}]
set_input_delay {*}$core -min 0 [get_ports {sym_valid sym_own* sym_lo* sym_hi* err_in*}]

# dac codes through the top's edge buffer
set_output_delay {*}$core -max 600 [get_ports dac_code*]
set_output_delay {*}$core -min 0 [get_ports dac_code*]

# scan chains 0 to 3
set_input_delay {*}$core -max 650 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 700 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# The flow leaves scan_en free, so that the registers behind clock gates and the shift paths
# are timed and repaired. It switches only between shift cycles of 10 ns, in both clock domains,
# so its paths are bounded to one shift period in place of the clk period.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]

# control ring and scan chain 4
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5500 [get_ports {ring_in_data* ring_in_frame scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_frame scan_in[4]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_data* ring_out_frame scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_frame scan_out[4]}]

source constraints/xpc_crossings.sdc
