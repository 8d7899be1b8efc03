# ==============================================================================
# pre_grt.tcl : settings of the repair after global routing
# ==============================================================================

# Every legalization of this stage first lets the cells in a region join it.
source $::env(DCU_ROOT)/flow/region_members.tcl

# The hold repair after global routing may use the kit's delay cells, as the
# repair behind the tree does: one of them does the work of two or three
# BUFx4 at the FF corner, where this stage padded 875 endpoints' worth with
# buffers alone (trial r62).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
