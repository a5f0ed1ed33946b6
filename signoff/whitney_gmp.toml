# ==========================================================================
# whitney_gmp.toml    Sign-off configuration of the whitney_gmp block
# ==========================================================================

include = "signoff/whitney_gmp.limits.toml"
design  = "design.json"

# core_clk, axi_clk and the rx lane clocks come from one PLL with a fixed
# phase, and every path between them is timed by the constraints.
related_clocks = [["axi_clk", "core_clk"], ["core_clk", "rx_clk0"], ["core_clk", "rx_clk1"]]

[files]
synth = "build/synth/whitney_gmp.v"
def   = "build/layout/final.def"
gds   = "build/final/whitney_gmp.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# The constraints take the core period in ps from CORE_PERIOD_PS; the
# grade of this configuration is 1.0 GHz.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Macros, with the project's own models
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macro_models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macro_models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macro_models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macro_models/fakeregfile_32x46.v"]

# --------------------------------------------------------------------------
# Extra bench
# --------------------------------------------------------------------------

# The arm cycle, the block lock after a core reset, the row number after an
# early frame marker, what the AXI response outputs hold while their valid
# is low, the injector around a fall of inject_enable and over frames
# shorter than 18 cycles, and the Cm of a frame started 1 to 3 cycles after
# JC3 (errata). It counts for mutants and coverage; the locked
# bench alone judges a release.
[[extra_bench]]
top      = "whitney_gmp_extra_tb"
files    = ["tb/extra/whitney_gmp_extra_tb.sv"]
plusargs = ["+test=arm", "+test=lock", "+test=marker", "+test=response", "+test=inject_fall",
            "+test=short_frames", "+test=short_unreached", "+test=errata"]

# --------------------------------------------------------------------------
# Inserted logic
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its own domain"

# --------------------------------------------------------------------------
# Frozen start: the floorplan of release 1.1
# --------------------------------------------------------------------------

# Release 1.2 is a re-spin on the same die, pins and macro places, so that
# the chip's floorplan does not change. The plan holds 1.1's rows, tracks,
# pins and the 15 macros as FIXED components, and no standard cell or wire
# (scripts/pin_plan.py, from release 1.1's final DEF). With the macros the
# only start cells, placement keeps every macro where 1.1 has it.
[frozen]
start  = "signoff/pin_plan.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "re-spin of release 1.1 on its outline, pin plan and macro places"

# --------------------------------------------------------------------------
# Goals of release 1.2
# --------------------------------------------------------------------------

# Workload power, with the macros' clock pins gated (1.1: 91.26 mW)
[[goal]]
figure = "power_mw"
max    = 65

[[goal]]
figure = "ir_drop_pct"
max    = 3

[[goal]]
figure = "bench_latency_cycles"
min    = 22
max    = 22

[[goal]]
figure = "setup_slack_ns"
min    = 0

[[goal]]
figure = "hold_slack_ns"
min    = 0
