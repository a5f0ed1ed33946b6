# ============================================================================
# first_data_above.sed    First group takes data only above Cm 190
# ============================================================================

# Group 1 carries data exactly when Cm reaches 190; with > a Cm of 190
# leaves it empty.
s/^\( *assign first_data *= *([a-z_]* *\)>=/\1>/
