# ============================================================================
# pin_plan_grid_bad.sed    Moves one row's origin by half a site, off the
#                          plan's site grid
# ============================================================================

# ROW_100_1 starts at the core's west edge, in the south-west corner that
# B's own rows fill
s/^ROW ROW_100_1 asap7sc7p5t 2160 29160 /ROW ROW_100_1 asap7sc7p5t 2187 29160 /
