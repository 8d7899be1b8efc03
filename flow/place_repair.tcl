# ==============================================================================
# place_repair.tcl : setup repair of the placed netlist
# ==============================================================================

# The design repair before it mends slew and capacitance alone, so the long
# wires from the knot channels to the bank MACs, and those inside the weight
# generator, keep the drivers that synthesis gave them before the tree: the
# K1.0 word registers (SDFHx1) and their inverters (INVx1) each drove about
# 10.5 fF to the middle band, and placed timing read -90.7 ps at SS (trial 2
# of revision 4.1). Setup is repaired here on the placement estimate with
# ideal clocks. Hold waits for the tree.
repair_timing -setup -setup_margin 0 -repair_tns 100
