# ==========================================================================
# whitney_gmp_1100mhz_eco.toml    Release 2.3.1 on 2.0's layout, 1.1 GHz grade
# ==========================================================================
# The same layout, constraint files and bench as whitney_gmp_eco.toml, with
# the grade's limits, the constraints at 909 ps and a design file whose
# clocks and claimed throughput are the grade's (scripts/grade_design.py,
# from eco/design.json).

include = "signoff/whitney_gmp_1100mhz.limits.toml"
design  = "eco/design_1100mhz.json"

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

# The constraints take the core period in ps from CORE_PERIOD_PS; the
# grade of this configuration is 1.1 GHz.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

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
# Frozen start: release 2.2's routed layout
# --------------------------------------------------------------------------

# A metal-only change: every cell of 2.2 stays as it is, fill included. The
# touched nets keep their wiring, less what served only the pins that left
# them, and the new connections are routed on M1 to M4 (eco/keep_plan.py,
# keep_route.py), so V4 and up are kept but for the nets whose new wiring
# leaves M1 to M4 even when routed alone (reports/keep_misses.txt), named
# under except: misses of the four-mask aim. The start is 2.2's final DEF
# as make rebuilds it, held to the released MD5.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["_03237_", "_09266_", "_25858_", "_28421_", "_28424_"]
reason = "metal-only change of release 2.3.1 on release 2.2's layout; the nets under except reach spares that M1 to M4 do not reach, over V4 and up"

# --------------------------------------------------------------------------
# Goals of release 2.3, which 2.3.1 keeps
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

# Twice the nets that the change touches (169, eco/change.tcl on 2.0)
[[goal]]
figure = "nets_rerouted"
max    = 338

# Release 2.2's goals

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
