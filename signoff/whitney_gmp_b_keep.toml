# ==========================================================================
# whitney_gmp_b_keep.toml    Trial sign-off of the 2.3.1 routing on B's layout
# ==========================================================================
# whitney_gmp_b.toml on the patched copy (eco/eco.mk): its design file and
# netlist, the ECO's layout, and B's 2.2 layout as the frozen start

include = "signoff/whitney_gmp_b.limits.toml"
design  = "eco/design_b.json"

# core_clk, axi_clk and the rx lane clocks come from one PLL with a fixed
# phase, and every path between them is timed by the constraints.
related_clocks = [["axi_clk", "core_clk"], ["core_clk", "rx_clk0"], ["core_clk", "rx_clk1"]]

# B keeps the cell name whitney_gmp; its files carry the level's name.
[files]
synth = "build/b/eco/synth/whitney_gmp.v"
def   = "build/b/eco_p1/layout/final.def"
gds   = "build/b/eco_p1/final/whitney_gmp_b.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# B has the 1.0 GHz grade only.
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
name  = "fakeram_256x128"
model = ["tb/macro_models/fakeram_256x128.v"]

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
# is low, and the erratum that release 2.3 mends (Cm after an early marker,
# specification, section Errata). It counts for mutants and coverage; the
# locked bench alone judges a release.
[[extra_bench]]
top      = "whitney_gmp_extra_tb"
files    = ["tb/extra/whitney_gmp_extra_tb.sv"]
plusargs = ["+test=arm", "+test=lock", "+test=marker", "+test=response", "+test=errata"]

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

# The routing of release 2.3.1 (make ECO_ROUTE=keep, run K2 at commit
# f096da3): the touched nets keep their wiring and the new connections are
# routed on M1 to M4, so V4 and up are kept, but for the nets whose new
# wiring still leaves M1 to M4 (reports/keep_misses.txt), named below. A
# trial of the form, not a release configuration.
[frozen]
start  = "build/b/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["_03235_", "_03236_", "_09266_"]
reason = "metal-only change of release 2.3.1 on release 2.2's layout; the nets under except take V4 and up to reach spares that M1 to M4 do not reach (run K2)"

# --------------------------------------------------------------------------
# Goals of release 2.3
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

# Twice the nets that the change touches (169, eco/change.tcl on B)
[[goal]]
figure = "nets_rerouted"
max    = 338

# Release 2.2's goals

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
