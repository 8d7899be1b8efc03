# ==============================================================================
# ports.tcl : port constraints of every interface
# ==============================================================================
# Sourced by each mode after its clocks and case analysis.

source /opt/signoff/sdc.tcl

set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/pixel.tcl
source $constraints_dir/axi.tcl
source $constraints_dir/reset.tcl
source $constraints_dir/scan.tcl
