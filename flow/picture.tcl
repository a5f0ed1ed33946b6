# ============================================================================
# picture.tcl    Layout picture of a stage for the README
# ============================================================================
# openroad -no_init -exit flow/picture.tcl   (PICTURE_DEF, PICTURE_FILE set,
# PICTURE_ROUTES 1 for the signal and clock wires)

source [file join [file dirname [info script]] settings.tcl]

read_kit_lefs
read_def $::env(PICTURE_DEF)

# The image is drawn from inside the viewer's event loop, which works
# without a display when QT_QPA_PLATFORM is offscreen.
set picture_file $::env(PICTURE_FILE)
set picture_routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
gui::show {
    gui::set_display_controls "Nets/*" visible false
    if {$::picture_routes} {
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width 900 $::picture_file
} false
