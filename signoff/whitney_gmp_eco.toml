# ==========================================================================
# whitney_gmp_eco.toml    Sign-off configuration of release 1.3 (the ECO)
# ==========================================================================

include = "signoff/whitney_gmp.limits.toml"
design  = "eco/design.json"

# core_clk, axi_clk and the rx lane clocks come from one PLL with a fixed
# phase, and every path between them is timed by the constraints.
related_clocks = [["axi_clk", "core_clk"], ["core_clk", "rx_clk0"], ["core_clk", "rx_clk1"]]

[files]
synth = "build/eco/synth/whitney_gmp.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/final/whitney_gmp.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
# Frozen start: release 1.2.1's routed database
# --------------------------------------------------------------------------

# A metal-only change: every cell of 1.2.1 stays as it is, fill included,
# and the masks from V4 up are unchanged. make holds the rebuilt start to
# release 1.2's final DEF before the change is made.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "metal-only change on the spare cells of release 1.2.1"

# --------------------------------------------------------------------------
# Goals of release 1.3
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Twice the 65 nets that the change list touches (eco/change_list.tcl)
[[goal]]
figure = "nets_rerouted"
max    = 130

# Release 1.2's goals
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
