# ==============================================================================
# axi.tcl : AXI4-Lite slave on axi_clk
# ==============================================================================

set axi_inputs  [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $axi_inputs
set_load 10 $axi_outputs

# The fabric is far, so 900 ps of each period lie outside the block.
set outside [at_mean_arrival axi_clk]
set_input_delay  {*}$outside -max 900 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 900 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs
