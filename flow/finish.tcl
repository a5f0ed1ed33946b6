# ============================================================================
# finish.tcl    Final database, netlist, parasitics and timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
read_stage eco
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches.
write_stage final 1

# Taps and fillers have no logic and no timing view.
set physical [list $tap_master {*}[filler_masters]]
write_verilog -remove_cells $physical $build/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance. Nothing of this block lies
# there, but an analysis of the grid would stop without them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

set report $build/reports/final.timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach delay {max min} {
    report_worst_slack -$delay -digits 1 >> $report
    report_tns -$delay -digits 1 >> $report
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
