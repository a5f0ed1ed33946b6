# ============================================================================
# pin_plan_grid_bad.sed    Moves one row's origin by half a site, off the
#                          plan's site grid
# ============================================================================

s/^ROW ROW_100_2 asap7sc7p5t 19980 /ROW ROW_100_2 asap7sc7p5t 20007 /
