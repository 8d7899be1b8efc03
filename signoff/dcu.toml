# ==============================================================================
# dcu.toml : sign-off configuration of dcu
# ==============================================================================

include        = "signoff/dcu.limits.toml"
design         = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/dcu/synth/dcu.v"
def   = "build/dcu/flow/results/asap7/dcu/base/6_final.def"
gds   = "build/dcu/flow/results/asap7/dcu/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcu_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's func entries
# ------------------------------------------------------------------------------
# The scan ports take 40 % of their chain's clock period outside the block in
# every mode. In shift the functional ports keep their func delays, in ns.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = "pix_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "pix_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

# ------------------------------------------------------------------------------
# Benches beside the testbench
# ------------------------------------------------------------------------------
# The queue keeps its head beat on pix_out_data when the core reset's port
# hold takes pix_out_valid low (interface and register manual, section 6.2).
# The testbench does not look at the data while the port is held.
[[extra_bench]]
top      = "dcu_hold_tb"
files    = ["tb/dcu_hold_tb.sv"]
plusargs = ["+period_ns=0.8"]

# The locked testbench does not aim at the enables of the macro clock gates,
# so this bench crosses the group macro boundaries at full rate and across
# gaps (words 255/256, 511/512 and 599/600), reads G0, G1 and G2 on
# consecutive edges, and writes a word into each macro with the written
# macro read on both sides of its slot and with gaps and output stalls
# before, at and after the slot. Its reset run moves a core reset, an AXI
# reset and both, each of minimum length, across a group word into G0, G1
# and G2 and a knot word into each plane, one core cycle a case, because
# the macros' write enables are registered without reset and a word can
# land one edge after the core reset takes effect.
[[extra_bench]]
top      = "dcu_macro_gate_tb"
files    = ["tb/dcu_macro_gate_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=group_words", "+test=group_macros", "+test=table_writes", "+test=write_slots",
            "+test=write_resets"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Power and drop
# ------------------------------------------------------------------------------
# The drop is judged over the pixel stream of the workload, in which a pixel
# enters on nearly every cycle, and not over the bring-up and table load
# before it. Each macro is taken at 2.73 pJ a read. Its Liberty view charges
# 2 x 1.345 pJ on every edge of its gated clock, so the remaining 0.04 pJ a
# read, 0.047 mW at a read on every cycle, is added to each instance, which
# overstates the group macros that the workload reads on part of the
# cycles. The view's leakage of 0.129 mW comes on top.
[power]
workload                = "test=workload"
from_ns                 = "stream_start_ns"
to_ns                   = "stream_end_ns"
macro_mw.fakeram_256x64 = 0.047

# ------------------------------------------------------------------------------
# Goals of the 1.25 GHz grade
# ------------------------------------------------------------------------------
# The workload at 800 ps, with one pixel accepted on nearly every cycle
[[goal]]
figure = "bench_throughput_mpxs"
min    = 1180

# ------------------------------------------------------------------------------
# Goals of revision 4.1
# ------------------------------------------------------------------------------
# Total power on the same workload, 71.46 mW in release 3.0, with each macro
# clocked only in the cycles that read or write it (72.0 mW from revision
# 2.1 to 3.0, and still for dcu_m128)
[[goal]]
figure = "power_mw"
max    = 64.0

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken by the first stage of its reset synchronizer"

# In mode shift scan_mode bypasses the reset synchronizers, and scan_en is
# free, so each reset pin reaches registers directly in capture cycles.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "in scan_mode the reset synchronizers are bypassed, and the tester holds both reset pins high through the shift and capture cycles of a pattern and changes them only with the test clocks stopped (integration notes, section 6)"


# ------------------------------------------------------------------------------
# Scan, inserted by the layout flow
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches 16 chains; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["pix_in_data[60]", "pix_in_data[61]", "pix_in_data[62]", "pix_in_data[63]"]
reason = "bits 63 to 60 of the input beat are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every access is a whole 32-bit word, and bits 1 and 0 of each address are ignored (interface and register manual, section 4.1)"
