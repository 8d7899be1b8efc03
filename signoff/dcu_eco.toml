# ==============================================================================
# dcu_eco.toml : sign-off of dcu after the revision 1.1 ECO
# ==============================================================================

include        = "signoff/dcu_eco.limits.toml"
design         = "build/dcu_eco/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/dcu_eco/synth/dcu.v"
def   = "build/dcu_eco/flow/results/asap7/dcu/base/6_final.def"
gds   = "build/dcu_eco/flow/results/asap7/dcu/base/6_final.gds"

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
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["build/dcu_eco/source/sim/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Power and drop
# ------------------------------------------------------------------------------
# The drop is judged over the pixel stream of the workload, in which a pixel
# enters on nearly every cycle, and not over the bring-up and table load
# before it. Each macro is taken at 3 mW, as if read on every cycle. Its
# Liberty view charges 2 x 1.345 pJ a cycle on the clock pin whether it reads
# or not, 2.96 mW at 1.1 GHz, so the remaining 0.04 mW is added to each
# instance. The view's leakage of 0.129 mW comes on top.
[power]
workload                = "test=workload"
from_ns                 = "stream_start_ns"
to_ns                   = "stream_end_ns"
macro_mw.fakeram_256x64 = 0.04

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken by the first stage of its reset synchronizer"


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

# ------------------------------------------------------------------------------
# ECO on the routed 1.0 layout
# ------------------------------------------------------------------------------
[frozen]
start  = "build/dcu/flow/results/asap7/dcu/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The removed cells are gates of the released read multiplexer of
# axi_rdata[1:0], with a hold buffer and two inverters on those paths, which
# the patch replaces (ECO record, cells removed). The two added flip-flops
# are SKIP_FLAGGED and its core-side sample, each on the ungated leaf net of
# the nearest register of its clock.
except = [
  "_14934_", "_14947_", "_14948_", "_14962_", "_14963_", "hold5875", "rebuffer1321", "rebuffer1337",
  "u_axi_slave.skip_flagged$_DFFE_PP_", "u_frontend.skip_sample$_DFF_P_",
]
reason = "cells replaced by the revision 1.1 patch, and its two new flip-flops on the clock tree"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 10

[[goal]]
figure = "cells_removed"
max    = 10

[[goal]]
figure = "cells_added"
max    = 60
