create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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
# A hop between lanes shares the 1 ns cycle as 300 ps inside the sending lane (clock to pin),
# 350 ps for the repeated wire between the partitions and 350 ps inside the receiving lane (pin
# to capture). The input therefore arrives by 650 ps, and the output leaves 700 ps outside.
# The longest wire runs from the north end of a mirrored lane to the south end of the next row's
# lane, past two lane heights.
set_input_delay {*}$core -max 650 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 700 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# control ring and scan chain 4
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5500 [get_ports {ring_in_data* ring_in_frame scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_frame scan_in[4]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_data* ring_out_frame scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_frame scan_out[4]}]

source constraints/xpc_crossings.sdc
