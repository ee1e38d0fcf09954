# ============================================================================
# vrf_top.toml : top sign-off configuration, revision A
# ============================================================================

include = "signoff/vrf_top.limits.toml"
design  = "designs/vrf_top.json"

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
