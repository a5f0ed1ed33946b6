# ============================================================================
# handoff_sdc_no_derate.sed    Drops the capture macro's derate from the
#                              hand-off constraints
# ============================================================================

/^set_timing_derate .*get_lib_cells \*\/fakeram_256x\(64\|128\)\]/d
