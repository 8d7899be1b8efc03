# ==============================================================================
# pixel.tcl : pixel input and output streams on core_clk
# ==============================================================================

set pixel_inputs  [get_ports {pix_in_valid pix_in_data[*] pix_out_ready}]
set pixel_outputs [get_ports {pix_in_ready pix_out_valid pix_out_data[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $pixel_inputs
set_load 4 $pixel_outputs

# ------------------------------------------------------------------------------
# Pixel input (west edge, the unwrapper is adjacent)
# ------------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 360 [get_ports {pix_in_valid pix_in_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {pix_in_valid pix_in_data[*]}]
set_output_delay {*}$outside -max 360 [get_ports pix_in_ready]
set_output_delay {*}$outside -min 0   [get_ports pix_in_ready]

# ------------------------------------------------------------------------------
# Pixel output (east edge)
# ------------------------------------------------------------------------------
set_output_delay {*}$outside -max 410 [get_ports {pix_out_valid pix_out_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {pix_out_valid pix_out_data[*]}]
set_input_delay  {*}$outside -max 410 [get_ports pix_out_ready]
set_input_delay  {*}$outside -min 0   [get_ports pix_out_ready]
