# ==============================================================================
# scan.tcl : scan enable, scan mode and the 16 chain ports
# ==============================================================================
# Chain 15 holds the axi_clk flops and chains 0 to 14 the core_clk flops.
# The test ports take 40 % of their clock's period outside the block in every
# mode. In func they carry no data, but they stay timed rather than cut: the
# chain heads and tails are ordinary flops, and the same numbers then serve the
# flow's hold repair and the shift mode.

set scan_share  0.4
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                            scan_in[12] scan_in[13] scan_in[14]}]
set core_tails  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                            scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                            scan_out[12] scan_out[13] scan_out[14]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en scan_mode scan_in[*]}]
set_load 4 [get_ports scan_out[*]]

# ------------------------------------------------------------------------------
# Scan enable and scan mode (both domains, launched on core_clk)
# ------------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$scan_share * $core_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------------------
# core_clk chains
# ------------------------------------------------------------------------------
set_input_delay  {*}$outside -max [expr {$scan_share * $core_period}] $core_chains
set_input_delay  {*}$outside -min 0 $core_chains
set_output_delay {*}$outside -max [expr {$scan_share * $core_period}] $core_tails
set_output_delay {*}$outside -min 0 $core_tails

# ------------------------------------------------------------------------------
# axi_clk chain
# ------------------------------------------------------------------------------
set outside [at_mean_arrival axi_clk]
set_input_delay  {*}$outside -max [expr {$scan_share * $axi_period}] [get_ports scan_in[15]]
set_input_delay  {*}$outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$outside -max [expr {$scan_share * $axi_period}] [get_ports scan_out[15]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[15]]
