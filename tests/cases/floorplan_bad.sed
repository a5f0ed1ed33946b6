# ============================================================================
# floorplan_bad.sed    Spoils a placed DEF for the floorplan check
# ============================================================================

# First capture macro lifted off the south edge and mirrored about x
0,/ fakeram_256x[0-9]* + [A-Z]* ( [0-9]* [0-9]* ) FN ;/s/\( fakeram_256x[0-9]* + [A-Z]* ( [0-9]*\) \([0-9]*\) ) FN ;/\1 9000 ) FS ;/

# One ingress pin moved off the west edge
/- rx_data0\[0\] + NET/,/FIXED/s/+ FIXED ( [0-9-]* /+ FIXED ( 5000 /
