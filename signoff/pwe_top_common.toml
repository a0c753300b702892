# ============================================================================
# pwe_top_common.toml: what both grades' top level configurations share
# ============================================================================
# Included by signoff/pwe_top.toml (1000 MHz) and signoff/pwe_top_1200.toml
# (1200 MHz), which sign off the same layout. Each of them adds its locked
# limits, its design file, its modes' constraints, the scan ports' budgets of
# its period, and the partition runs of its grade, as slice_report and
# prefetch_report under [vars].

include = ["signoff/pwe_top_power.toml"]

# Folder of the levels' routed outputs. A run on a frozen copy of them, taken
# while the layout is reworked, passes -D layouts=DIR.
[vars]
layouts = "build"

[files]
synth = "$layouts/pwe_top/synth.v"
def   = "$layouts/pwe_top/final.def"
gds   = "$layouts/pwe_top/final.gds"

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Both grades' partition runs judge the same GDS, so each top names the
# verdict of its own grade's run.
[[macro]]
name   = "pwe_slice"
lef    = "$layouts/pwe_slice/pwe_slice.lef"
gds    = "$layouts/pwe_slice/final.gds"
lib    = { slow = "$layouts/pwe_slice/pwe_slice_ss.lib", typical = "$layouts/pwe_slice/pwe_slice_tt.lib", fast = "$layouts/pwe_slice/pwe_slice_ff.lib" }
report = "$slice_report"

[[macro]]
name   = "pwe_prefetch"
lef    = "$layouts/pwe_prefetch/pwe_prefetch.lef"
gds    = "$layouts/pwe_prefetch/final.gds"
lib    = { slow = "$layouts/pwe_prefetch/pwe_prefetch_ss.lib", typical = "$layouts/pwe_prefetch/pwe_prefetch_tt.lib", fast = "$layouts/pwe_prefetch/pwe_prefetch_ff.lib" }
report = "$prefetch_report"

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

# Scan chains and the resets in shift, a fifth of the 10 ns period; in func
# the scan chains take a fifth of the grade's period, in each grade's file.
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

# ----------------------------------------------------------------------------
# Benches beside the locked one
# ----------------------------------------------------------------------------

# The request port bench holds pb_req_ready low while the scheduler takes a
# core, for every core, and checks the credits and the refill order. The
# locked bench leaves the credit select of a take with the ready low
# unchecked. Sign-off counts this bench for coverage and mutants, and not at
# a release.
[[extra_bench]]
top      = "pwe_ready_tb"
files    = ["tb/pwe_ready_tb.sv"]
plusargs = ["+test=idle_take", "+test=busy_take", "+test=mixed_ready"]

# The reset bench resets each domain alone and both together in mid-traffic,
# down to four cycles: status reads from the first frame after a ring reset,
# held to the 16-cycle bound, and the handler and request ports at every edge
# of a core reset, in both modes.
# Sign-off counts it for coverage and mutants, and not at a release.
[[extra_bench]]
top      = "pwe_reset_tb"
files    = ["tb/pwe_tb_pkg.sv", "tb/pwe_reset_tb.sv"]
plusargs = ["+test=ring_reset_status", "+test=core_reset", "+test=core_reset_test", "+test=both_resets"]
