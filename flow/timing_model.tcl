# ============================================================================
# timing_model.tcl    Liberty view of the block at one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# One corner a session, since with several loaded every view takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set views  $::env(VIEW_DIR)
# The grade's name with the mode and corner, as whitney_gmp_1100mhz_func_SS
set name   $::env(VIEW_NAME)

# The SRAM views are typical only and serve every corner.
read_views {} $corner

read_db $build/final.odb

# The hand-off constraints of this mode and corner lack set_driving_cell,
# which the model would count into every arc.
read_constraints $views/$name.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name $name -cell_name whitney_gmp $views/$name.lib
