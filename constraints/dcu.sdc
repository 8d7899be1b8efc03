# ==============================================================================
# dcu.sdc : flow constraints, functional clocks with scan pins free
# ==============================================================================
# scan_en and scan_mode are left free, so that the shift paths and the
# registers behind clock gates are timed and repaired in every flow step.
# Sign-off mode func holds both at 0, and mode shift holds scan_mode at 1
# and leaves scan_en free.

set constraints_dir [file dirname [file normalize [info script]]]

set core_period 800
set axi_period  1600

source $constraints_dir/clocks.tcl
source $constraints_dir/ports.tcl

# scan_mode is static: the tester sets it before a test and holds it, and the
# sign-off modes hold it by case analysis. No path from it is timed here, so
# that its fan-out into both domains' resets does not set the clock of
# synthesis and repair. Paths from the reset pins through the bypass stay timed.
set_false_path -from [get_ports scan_mode]

# scan_en changes only between shift and capture, at the test clock.
# Sign-off times its setup and hold into every scan enable pin in mode
# shift, at 10 ns with 40 % of the period outside the block, at each corner.
# At the functional period its setup is no requirement, so it is not timed
# here. Its hold is the same at either period and stays timed, so that the
# repair sees it.
set_false_path -setup -from [get_ports scan_en]
