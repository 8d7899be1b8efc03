# ==============================================================================
# config.mk : layout settings of dcu for the stock flow
# ==============================================================================
# DCU_ROOT, DCU_SYNTH_DIR and PLATFORM_DIR come from flow.mk. Each ruled
# section below is hashed into the stamp of the stages that read it.

export DESIGN_NAME      = dcu
export DESIGN_NICKNAME  = dcu
export PLATFORM         = asap7

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(DCU_SYNTH_DIR)/dcu.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(DCU_ROOT)/constraints/dcu.sdc
export DCU_SDC             = $(SDC_FILE)
export BANK_MAC_LIST       = $(DCU_SYNTH_DIR)/bank_macs.txt

export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flops without a scan twin, latches and the platform's weakest cells stay
# barred. SDFH flops and clock gates are free, since the flow places them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*

export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Floorplan: the cost-down outline of revision 3.0
# ------------------------------------------------------------------------------
# 21,078 um2 at 1.467 : 1, on the 0.432 um macro grid and the 0.27 um rows,
# from the row budget of the design specification (section 7.1).
export CORE_AREA        = 2.160 2.160 173.664 117.720
export DIE_AREA         = 0 0 175.824 119.880

# Offset from the core's west edge and pitch of the grid's M5 strap pairs,
# in um. Macros are kept so that no pair covers their pin column.
export DCU_M5_STRAPS          = 0.300 5.4

# Largest pitch of the M7 to M9 mesh, in um, from the drop budget: the 2.x
# mesh cell of 19.2 x 18.9 um shrunk by the rise in current density
export DCU_MESH_PITCH         = 18.4

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
export MACRO_PLACE_HALO       = 2 2
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

export PRE_FLOORPLAN_TCL      = $(DCU_ROOT)/flow/floorplan_setup.tcl
export POST_FLOORPLAN_TCL     = $(DCU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(DCU_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL   = $(DCU_ROOT)/flow/bank_regions.tcl

# The output queue's control has a region beside pix_out_ready (design
# specification, section 9.4), which release 3.0 did without.
export DCU_QUEUE_REGION       = 1
export PDN_TCL                = $(DCU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL           = $(DCU_ROOT)/flow/check_grid.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Above the floorplan's 67.5 % of the core, with room for the 2 points that
# the tree, the repairs and the spares add by the routed layout
export PLACE_DENSITY                 = 0.72
# The chains are stitched on the placement with the pins, as in dcu_m128.
# Stitched on the first placement, without pins, they held the output
# queue 126 um west of its pins, where that placement had left it, and
# pix_out_ready reached the queue's clock gates 99 ps late (trial 1 of
# revision 4.1).
export POST_GLOBAL_PLACE_TCL         = $(DCU_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(DCU_ROOT)/flow/pins.tcl

# Global placement ends at an overflow of 5 %, not the stock 10 %. At 10 %
# the cells that it leaves over the knot macros and at the foot of the
# channels were moved up to 53 um by legalization, which cost the table
# writer's address paths 116 ps of setup (trial r59).
export GLOBAL_PLACEMENT_ARGS         = -overflow 0.05
export PRE_DETAIL_PLACE_TCL          = $(DCU_ROOT)/flow/region_members.tcl

# Setup is repaired once after the design repair of the placement, before
# the tree is built.
export POST_RESIZE_TCL               = $(DCU_ROOT)/flow/place_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree and the repair after it
# ------------------------------------------------------------------------------
# The tree builder sizes each level from the libraries' buffers by its load,
# with leaves aimed at a slew of 60 ps at SS (the Liberty limit is 320 ps).
# Release 2.0 built every level from BUFx12 and reached 264.8 ps at SS
# (run r32). The macros hang on the core_clk tree and the scan chains are
# stitched again in tree order once it is built. The builder's own skew
# limit of 45 ps stays below the clock-tree check's 80 ps, since the builder
# reserves about 19 ps of it for routing (CTS-0912), and a tighter tree
# costs fewer hold buffers. CTS_ARGS replaces the stock argument list, whose
# sink clustering and clock-net repair this builder always does.
#
# The hold margin covers the loss from the global-route estimate to the
# extracted layout at FF, and the routed ECO keeps 2 ps more on the flow's
# extraction. At 5 ps, sign-off read hold about 3 ps below that extraction
# (+2.9 and +3.4 ps at FF, runs r53 and r55), so the margin is 3 ps larger.
# The sign-off margin itself (8 ps, 28 ps on crossings, 5 % derates) is in the
# constraints.
export PRE_CTS_TCL            = $(DCU_ROOT)/flow/pre_cts.tcl
export CTS_ARGS               = -max_skew 45 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DCU_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 8

# Each macro's own clock gate leaves the tree while it is built and is hung
# on a tap net of the register tree afterwards, through a buffer beside the
# tap net's driver (design specification, macro clock taps).
export DCU_MACRO_GATE_TAPS    = 1

# The macro inputs keep 12 ps more in the routed change. Behind their gates
# the derivative's macro address pins read 12.5 to 15 ps lower at sign-off
# than on the flow's extraction, against about 4 ps on the ungated macros of
# release 3.0.
export DCU_MACRO_HOLD_MARGIN  = 12

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Global routing stops on any overflow, and detailed routing ends after 30
# passes, where a clean run needs about ten, so that a run that does not
# converge fails instead of grinding on.
export PRE_GLOBAL_ROUTE_TCL        = $(DCU_ROOT)/flow/pre_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 30

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(DCU_ROOT)/flow/final_report.tcl
