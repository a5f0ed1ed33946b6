# ============================================================================
# assemble.tcl    Spliced DEF read back as the ECO's database
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]

read_kit_lefs
read_def $build/eco.def
write_db $build/eco.odb
