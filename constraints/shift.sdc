# ============================================================================
# shift.sdc    Scan shift constraints at 100 MHz (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

set shift_period 10000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# Chain tails reach the scan_out ports.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives every clock at the shift period with aligned edges.
foreach clock {core_clk rx_clk0 rx_clk1 axi_clk} {
    create_clock -name $clock -period $shift_period [get_ports $clock]
}
foreach lane {0 1} {
    create_generated_clock -name tx_clk$lane -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_clk$lane]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every flop takes SI in shift, and the rx lanes have chains of their own, so
# a path from an rx capture flop to a core_clk flop ends on a D pin that the
# scan mux ignores. The rx trees are about 160 ps shorter than core_clk's, so
# these paths would otherwise be padded for a hold check that shifting never
# sees, at the cost of func setup on the crossing. Their setup stays bounded.
set_false_path -hold -from [get_clocks {rx_clk0 rx_clk1}] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The macro views are typical only and take 10% either way. Their masters
# are taken from the design's memories rather than named, so that a variant
# with other macros derates each of its own and names none it lacks.
set macro_masters {}
foreach macro [get_cells -hierarchical -filter is_memory] {
    lappend macro_masters [get_property $macro ref_name]
}
foreach master [lsort -unique $macro_masters] {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports by clock
# ----------------------------------------------------------------------------

# Tester timing, 40% of the period either side. Each clock's reference is
# found once, because finding it times every register.
foreach clock {core_clk rx_clk0 rx_clk1 axi_clk} {
    set tester_side($clock) [at_mean_arrival $clock]
}
proc tester_inputs {clock ports} {
    set_input_delay {*}$::tester_side($clock) -max 4000 $ports
    set_input_delay {*}$::tester_side($clock) -min 0    $ports
}
proc tester_outputs {clock ports} {
    set_output_delay {*}$::tester_side($clock) -max 4000 $ports
    set_output_delay {*}$::tester_side($clock) -min 0    $ports
}

foreach lane {0 1} {
    tester_inputs  rx_clk$lane [get_ports "rx_data$lane\[*\] rx_valid$lane rx_frame$lane"]
    tester_outputs core_clk    [get_ports "tx_data$lane\[*\] tx_valid$lane tx_frame$lane"]
}
tester_inputs  axi_clk  [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
                                    axi_araddr[*] axi_arvalid axi_rready axi_rst_n}]
tester_outputs axi_clk  [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
                                    axi_rdata[*] axi_rresp[*] axi_rvalid}]
tester_inputs  core_clk [get_ports {trig_in core_rst_n}]
tester_outputs core_clk [get_ports trig_out]

# Chains 0 to 2 shift on rx_clk0, rx_clk1 and axi_clk, the others on core_clk.
for {set chain 0} {$chain < 16} {incr chain} {
    set shift_clock [lindex {rx_clk0 rx_clk1 axi_clk} $chain]
    if {$shift_clock eq ""} {
        set shift_clock core_clk
    }
    tester_inputs  $shift_clock [get_ports "scan_in\[$chain\]"]
    tester_outputs $shift_clock [get_ports "scan_out\[$chain\]"]
}
