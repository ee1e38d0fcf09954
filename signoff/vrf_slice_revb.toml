# ============================================================================
# vrf_slice_revb.toml : lane slice revision B sign-off configuration
# ============================================================================

include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice_revb.json"

# The revision B layout is the ECO of eco/slice_revb.mk on the routed
# revision A database, and its reference netlist the patched RTL synthesized.
[files]
synth = "build/flow/synth/vrf_slice_revb/vrf_slice.v"
def   = "build/flow/vrf_slice/results/asap7/vrf_slice/revb/6_final.def"
gds   = "build/flow/vrf_slice/results/asap7/vrf_slice/revb/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# Revision A's cells stay where they are and its clock tree keeps its sinks,
# with one exception. The 14 registers of the ninth source bit, which the
# floorplan's dead-logic sweep took out of revision A and the segment mask
# reads, are restored on the clock leaves and scan chains of their eighth
# bits.
[frozen]
start  = "build/flow/vrf_slice/results/asap7/vrf_slice/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_addr_gen.*[8]$_DFF*",
    "_32523_",
    "_32531_",
]
reason = "revision B is a functional ECO on the routed revision A slice: the segment mask of eco/revb_slice_segment_mask.patch, with new cells placed around held ones; the ECO sweeps the two inverters of revision A (_32523_, _32531_) that drove cand_zero[0] and cand_zero[1] and nothing else"

# ============================================================================
# Modes
# ============================================================================

# The constraints pick the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/vrf_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf_slice.sdc"]

# ============================================================================
# Banks
# ============================================================================

# The kit's views, with a model of the LEF's ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ============================================================================
# Extra benches
# ============================================================================

# The top's testbench cannot time the fence of one slice, so this slice bench
# holds every lane read to a latency of 4 to 6 cycles and the first candidate
# to no earlier than the fence allows behind waiting lane reads.
[[extra_bench]]
top       = "vrf_slice_fence_tb"
files     = ["tb/vrf_slice_fence_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+broadcast_delay=0", "+broadcast_delay=1"]

# ============================================================================
# Port budgets
# ============================================================================

# Lane ports: the top's 380 ps and 80 ps for its port buffer and wire
[[timing.port]]
name      = ["lane*"]
input_ns  = [0.0, 0.46]
output_ns = [0.0, 0.46]

# Network ports: half the cycle to the spine's register
[[timing.port]]
name      = ["net_*", "rst_n", "scan_en"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Slice number: tied to constants at the top, beside the pins
[[timing.port]]
name      = ["slice_id*"]
input_ns  = [0.0, 0.25]

# Scan data in functional mode, timed as the network ports
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan data: half the shift cycle, the top's 4 ns and its route
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement; the RTL ties scan_out low"

# ============================================================================
# Power
# ============================================================================

# The grid is fed at its M6 straps, which are the block's supply pins, where
# the top's M7 straps land on them.
[power]
mode = "func"
