# ============================================================================
# vrf_top.toml : top sign-off configuration, revision A
# ============================================================================

include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top_power.toml"]
design  = "designs/vrf_top.json"

[vars]
slice_views = "build/flow/vrf_slice/views"

[files]
synth = "build/flow/synth/vrf_top/vrf_top.v"
def   = "build/flow/vrf_top/results/asap7/vrf_top/base/6_final.def"
gds   = "build/flow/vrf_top/results/asap7/vrf_top/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

# The constraints pick the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/vrf_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_top.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The kit's banks, with a model of the LEF's ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The hardened lane slice, eight instances, with the views of its own run
[[macro]]
name  = "vrf_slice"
lef   = "$slice_views/vrf_slice.lef"
gds   = "$slice_views/vrf_slice.gds"
lib   = { slow = "$slice_views/vrf_slice_slow.lib", typical = "$slice_views/vrf_slice_typical.lib", fast = "$slice_views/vrf_slice_fast.lib" }
model = ["rtl/slice/vrf_slice.sv"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan data in mode func, timed as the lane ports; the SDC cuts the outputs'
# setup there, because they carry no functional data.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement; the RTL ties the top's scan_out low"

# ============================================================================
# Goals
# ============================================================================

# The segment burst (nf of 2 and 4, vl 256) runs at the same rate as the spread
# burst once the walks are rotated.
[[goal]]
figure = "bench_segment_elements_per_cycle"
min    = 15.0
