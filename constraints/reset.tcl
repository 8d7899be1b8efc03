# ==============================================================================
# reset.tcl : asynchronous reset pins
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_axi_n}]

# rst_core_n is asynchronous and reaches only the first stage of its reset
# synchronizer (in scan mode also the bypass into the domain). Its change is
# bounded to one core_clk period from the pin, without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]

# rst_core_n has no hold check, since the synchronizer takes it at any time.
set_false_path -hold -from [get_ports rst_core_n]

# rst_axi_n is asynchronous and reaches only the first stage of its reset
# synchronizer (in scan mode also the bypass into the domain). Its change is
# bounded to one axi_clk period from the pin, without clock latency.
set_max_delay -ignore_clock_latency $axi_period -from [get_ports rst_axi_n]

# rst_axi_n has no hold check, since the synchronizer takes it at any time.
set_false_path -hold -from [get_ports rst_axi_n]
