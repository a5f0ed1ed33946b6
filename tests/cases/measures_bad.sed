# ============================================================================
# measures_bad.sed    Band, SLVT, wire, spare and row faults
# ============================================================================

# First M7 band blockage
0,/^ *- LAYER M7 RECT /{/^ *- LAYER M7 RECT /d}

# Every RVT cell made SLVT, which keeps its size
s/^\(    - [^ ]* [A-Za-z0-9]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /

# An M7 wire on the first signal net, at x = 95 um, inside the middle band
0,/ + USE SIGNAL ;$/s/ + USE SIGNAL ;$/ + USE SIGNAL + ROUTED M7 ( 95000 50000 ) ( 95000 60000 ) ;/

# First spare cell gone from its cluster
0,/^    - spare_[^ ]* [^ ]* + /{/^    - spare_[^ ]* [^ ]* + /d}

# Row 300 gone in every segment, which leaves the core's extent as it was
/^ROW ROW_300_[0-9_]* /d
