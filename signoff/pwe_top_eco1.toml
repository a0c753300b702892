# ============================================================================
# pwe_top_eco1.toml: engine top level with the slices of ECO 1
# ============================================================================

include = ["signoff/pwe_top_eco1.limits.toml", "signoff/pwe_top_power.toml"]
design  = "designs/pwe_top_eco1.json"

# Release 1.1's routed outputs and the ECO's own
[vars]
layouts = "build"
eco     = "build/eco1"

# The top's own layout is a copy of release 1.1's, and its stream holds the
# ECO's slices.
[files]
synth = "$layouts/pwe_top/synth.v"
def   = "$eco/pwe_top/final.def"
gds   = "$eco/pwe_top/final.gds"

# ----------------------------------------------------------------------------
# Top level held as released
# ----------------------------------------------------------------------------

# ECO 1 changes only the inside of the slice, so the top keeps its netlist,
# placement, tree, pins and every wire of release 1.1. Sign-off refuses a
# start byte-equal to the final DEF, so the start is release 1.1's routed top
# as a database of sign-off's format (make eco1-top-start).
[frozen]
start  = "$eco/pwe_top/start.odb"
keep   = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the top is release 1.1's layout, and only its slice views change"

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The ECO's slice, whose own run finishes first
[[macro]]
name   = "pwe_slice"
lef    = "$eco/pwe_slice/pwe_slice.lef"
gds    = "$eco/pwe_slice/final.gds"
lib    = { slow = "$eco/pwe_slice/pwe_slice_ss.lib", typical = "$eco/pwe_slice/pwe_slice_tt.lib", fast = "$eco/pwe_slice/pwe_slice_ff.lib" }
report = "build/signoff/pwe_slice_eco1/report.json"

# The prefetcher of release 1.1, with its own run
[[macro]]
name = "pwe_prefetch"
lef  = "$layouts/pwe_prefetch/pwe_prefetch.lef"
gds  = "$layouts/pwe_prefetch/final.gds"
lib  = { slow = "$layouts/pwe_prefetch/pwe_prefetch_ss.lib", typical = "$layouts/pwe_prefetch/pwe_prefetch_tt.lib", fast = "$layouts/pwe_prefetch/pwe_prefetch_ff.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the top's two chains by placement"

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# The committed sources are held to the ones that make bumps writes from the
# routed top, so a new grid or die cannot leave them stale.
[[rebuilt]]
committed = "signoff/pwe_top_power.toml"
built     = "build/signoff/bumps/pwe_top_power.toml"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pwe_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pwe_top.sdc"]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# In the shift mode test_mode bypasses the synchronizers and the SDC times
# both resets as inputs, so they cross nothing there.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "raw resets, each released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hub.u_settings.src_req", "u_hub.u_settings.dst_ack", "u_hub.u_status.src_req", "u_hub.u_status.dst_ack"]
reason = "request and acknowledge of the settings and status handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_hub.u_settings.src_payload", "u_hub.u_status.src_payload"]
reason = "held from the load until the acknowledge returns, and captured only on the synchronized request"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Functional ports keep their budgets in the shift mode
[[timing.port]]
name      = "pb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "core*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chains and the resets in shift, a fifth of the period
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "rst_n", "ring_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port, the clocks too
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
