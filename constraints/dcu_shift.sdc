# ==============================================================================
# dcu_shift.sdc : sign-off mode shift, both clocks at 100 MHz
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 10000
set axi_period  10000

source $constraints_dir/clocks.tcl

# scan_en is left free, so that its paths into the scan enable pins of the
# flops and clock gates are timed at the test clock, against the 40 % of the
# period that the tester takes (scan.tcl). The shift paths into SI and the
# capture paths into D are both timed.

# Scan mode: the reset synchronizers are bypassed, so the tester drives the
# domains' resets from the pins.
set_case_analysis 1 [get_ports scan_mode]

source $constraints_dir/ports.tcl
