# ============================================================================
# vrf_top_revb.toml : top sign-off configuration, revision B
# ============================================================================

include = ["signoff/vrf_top.limits.toml", "signoff/vrf_top_power.toml"]
name    = "vrf_top_revb"

# The patched RTL copy and this description are written by make top-revb-rtl.
design  = "build/flow/vrf_top_revb/vrf_top_revb.json"

# The constraint audit of the routed top times each of its 3,251 ports twice
# and did not finish within the default hour.
patience = 3

# The slices are revision B's, the ECO of eco/slice_revb.mk.
[vars]
slice_views = "build/flow/vrf_slice/views_revb"

[files]
synth = "build/flow/vrf_top_revb/synth/vrf_top.v"
def   = "build/flow/vrf_top_revb/results/asap7/vrf_top/base/6_final.def"
gds   = "build/flow/vrf_top_revb/results/asap7/vrf_top/base/6_final.gds"

# ============================================================================
# ECO
# ============================================================================

# Revision B changes the pass selector's logic on revision A's final layout.
# Cells are added and resized, so the netlist is not kept; the placement is,
# but for the cells that the hold and setup stages' legalization moved (the
# list below, read from the two final DEFs).
[frozen]
start  = "build/flow/vrf_top/results/asap7/vrf_top/base/6_final.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = [
    "hold15129", "hold15145", "hold15234", "hold15850",
    "hold15860", "hold15925", "hold15949", "hold15980",
    "hold16034", "hold16112", "hold16123", "hold16135",
    "hold16173", "hold16263", "hold16338", "hold16384",
    "hold39539", "hold39545", "hold39564", "hold39920",
    "hold39947", "hold40011", "hold40089", "hold40268",
    "hold40293", "hold40330", "hold40391", "hold40472",
    "hold40714", "hold40948", "hold41246", "hold41373",
    "hold41386", "hold41523", "hold41745", "hold42009",
    "hold49394", "hold50300", "hold50406", "hold50456",
    "hold50675", "hold51436", "hold51445", "hold51463",
    "input1367", "input444", "load_slew19551", "load_slew19559",
    "load_slew19568", "load_slew19582", "load_slew21524", "load_slew21609",
    "rebuffer6267", "rebuffer6369", "u_slice6_12778", "u_slice6_12788",
    "u_slice6_12789",
]
reason = "functional ECO of revision B (retried slots rank first) on revision A's routed top: the class order's tie cell is rebuilt as the other kind on its own site; the hold round on revision B's slice views swaps delay cells and adds one, the setup stage after it resizes 22 cells, and the legalizer moves 57 cells beside them (hold, input, repair and slew buffers)"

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
# Structure
# ============================================================================

# Only ERROR takes write data, one bit of it.
[[allow]]
what   = "unread_input"
names  = [
    "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]",
    "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
    "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
    "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
    "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
    "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
    "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "only ERROR is writable, and only its bit 0 (write 1 to clear); the other write data bits are ignored"

# ============================================================================
# Crossings
# ============================================================================

# The APB side and the vclk side exchange a four-phase handshake.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_q", "u_vclk_regs.ack_q", "u_vclk_regs.armed_q"]
reason = "request, acknowledge and ready levels of the register handshake, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.write_q", "u_apb_regs.clear_q", "u_apb_regs.select_q"]
to     = ["u_vclk_regs.error_flag_q", "u_vclk_regs.data_q"]
reason = "held by the APB side while the request is high, read once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_vclk_regs.data_q"]
to     = ["u_apb_regs.rdata_q"]
reason = "held by the vclk side while the acknowledge is high, read once the synchronized acknowledge arrives"

# Both edges of each reset pass a two-flop synchronizer on its own clock.
[[crossing]]
scheme = "reset"
from   = ["prst_n"]
to     = ["u_reset.u_prst_sync.stage1_q"]
modes  = ["func"]
reason = "APB reset pin, synchronized to pclk"

[[crossing]]
scheme = "reset"
from   = ["vrst_n"]
to     = ["u_reset.u_vrst_sync.stage1_q", "u_reset.stage_a_q"]
modes  = ["func"]
reason = "vector reset pin, synchronized to vclk ahead of the reset pipeline"

# In mode shift test_mode bypasses both reset synchronizers, and with scan_en
# free the reset pins reach the logic's synchronous clears directly. The
# tester holds each reset steady while it shifts and captures.
[[crossing]]
scheme = "other"
from   = ["prst_n", "vrst_n"]
modes  = ["shift"]
reason = "reset pins through the test-mode bypass of the synchronizers, held steady by the tester in mode shift"

# Scan data reaches the slices' chains, which capture it only while scan_en
# shifts. Mode func holds scan_en low.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan data, not captured in mode func, where scan_en is held low"

# ============================================================================
# Goals
# ============================================================================

# The segment burst (nf of 2 and 4, vl 256) runs at the same rate as the spread
# burst once the walks are rotated.
[[goal]]
figure = "bench_segment_elements_per_cycle"
min    = 15.0
