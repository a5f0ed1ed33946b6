# ============================================================================
# synth.tcl    Synthesis of whitney_gmp at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..

lassign $argv out_dir sdc threads
set rtl_files [lrange $argv 3 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach flavour {LVT RVT SLVT} {
    foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
# The variant's macros and defines come from its design file.
foreach macro $env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Scan flops come in later, and the RTL instantiates its own clock gates;
# DFFHQx4, the Q-output and set-reset flops and the latches have no scan twin.
set_dont_use {SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
# Fractional-drive cells crowd M1 pin access
set_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set defines {}
foreach name $env(FLOW_DEFINES) {
    lappend defines -define $name
}
read_rtl -top whitney_gmp {*}$defines {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence proof and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

report_results                    > $out_dir/synth_results.txt
report_cell_usage                 > $out_dir/synth_cells.txt
report_checks -path_count 20      > $out_dir/synth_paths.txt
write_netlist $out_dir/whitney_gmp.v

# SLVT at most 32% of the cells
set cells 0
set slvt 0
foreach cell [get_cells *] {
    incr cells
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
}
puts [format "synth: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.32 * $cells} {
    puts stderr "synth: SLVT share above 32%"
    exit 1
}
