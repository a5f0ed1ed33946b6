# ============================================================================
# func.sdc    Functional-mode timing constraints (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# The core period in ps is the grade's: 1000 at 1.0 GHz, 909 at 1.1 GHz.
# Each sign-off configuration passes it in its func mode's vars, and the
# build sets the same variable for synthesis, layout and the checks. What
# follows the period is computed from it below; the pin timing of the
# lanes, AXI and the trigger stays in ps.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "func.sdc: CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period < 800 || $core_period > 1000} {
    error "func.sdc: CORE_PERIOD_PS $core_period is not a period of 800 to 1000 ps"
}
set half_period [expr {$core_period / 2.0}]
set axi_period  [expr {2 * $core_period}]
# Ports without a budget of their own get half a period, up to the whole ps
# (455 ps at 1.1 GHz).
set port_budget [expr {ceil($half_period)}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Chain tails are gated off scan_out in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# rx_clk0, rx_clk1
# ----------------------------------------------------------------------------

# The edge sits at the centre of its 150 to 450 ps window after core_clk. The
# half-width of 150 ps goes into the inter-clock uncertainty, on top of the
# clocks' own 30 and 8 ps, which it replaces. The window is given in ps at
# the pins, so the rising edge stays at 300 ps at either grade and only the
# falling edge follows the period.
foreach lane {0 1} {
    create_clock -name rx_clk$lane -period $core_period -waveform [list 300 [expr {300 + $half_period}]] [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 30 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold  8  [get_clocks rx_clk$lane]
    set_clock_uncertainty -setup 180 -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_clock_uncertainty -hold  158 -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_clock_uncertainty -setup 180 -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold  158 -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# ----------------------------------------------------------------------------
# tx_clk0, tx_clk1
# ----------------------------------------------------------------------------

# Forwarded clocks are inverted core_clk on the output ports. core_clk's duty
# cycle may run 48 to 52%, which moves the falling edge by 2% of the period
# (20 ps at 1.0 GHz, 18.2 ps at 1.1 GHz), so that is added to the setup and
# hold uncertainty of the egress paths.
set duty_term [expr {0.02 * $core_period}]
foreach lane {0 1} {
    create_generated_clock -name tx_clk$lane -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_clk$lane]
    set_clock_uncertainty -setup 30 [get_clocks tx_clk$lane]
    set_clock_uncertainty -hold  8  [get_clocks tx_clk$lane]
    set_clock_uncertainty -setup [expr {30 + $duty_term}] -from [get_clocks core_clk] -to [get_clocks tx_clk$lane]
    set_clock_uncertainty -hold  [expr {8 + $duty_term}]  -from [get_clocks core_clk] -to [get_clocks tx_clk$lane]
}

# ----------------------------------------------------------------------------
# axi_clk
# ----------------------------------------------------------------------------

# axi_clk is core_clk/2 with rising edges aligned. The pins may be 20 ps apart,
# which is added to the uncertainty of the crossing both ways.
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold  8  [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold  28 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold  28 -from [get_clocks core_clk] -to [get_clocks axi_clk]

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
# Ingress lanes
# ----------------------------------------------------------------------------

foreach lane {0 1} {
    set_input_delay -clock rx_clk$lane -max 450 [get_ports "rx_data$lane\[*\] rx_valid$lane rx_frame$lane"]
    set_input_delay -clock rx_clk$lane -min 120 [get_ports "rx_data$lane\[*\] rx_valid$lane rx_frame$lane"]
}

# ----------------------------------------------------------------------------
# Egress lanes
# ----------------------------------------------------------------------------

foreach lane {0 1} {
    set_output_delay -clock tx_clk$lane -max  380 [get_ports "tx_data$lane\[*\] tx_valid$lane tx_frame$lane"]
    set_output_delay -clock tx_clk$lane -min -380 [get_ports "tx_data$lane\[*\] tx_valid$lane tx_frame$lane"]
}

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
                            axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
                            axi_rdata[*] axi_rresp[*] axi_rvalid}]
set axi_side [at_mean_arrival axi_clk]
set_input_delay  {*}$axi_side -max 900 $axi_inputs
set_input_delay  {*}$axi_side -min 0   $axi_inputs
set_output_delay {*}$axi_side -max 900 $axi_outputs
set_output_delay {*}$axi_side -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Trigger
# ----------------------------------------------------------------------------

set core_side [at_mean_arrival core_clk]
set_input_delay  {*}$core_side -max 450 [get_ports trig_in]
set_input_delay  {*}$core_side -min 0   [get_ports trig_in]
set_output_delay {*}$core_side -max 450 [get_ports trig_out]
set_output_delay {*}$core_side -min 0   [get_ports trig_out]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Resets are asynchronous at the pins, so only the wire into each
# synchronizer is bounded, by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 2 shift on rx_clk0, rx_clk1 and axi_clk, the others on core_clk.
# Their SI pins stay timed while scan_en is 0, with the budget of every
# other func port that has none of its own.
for {set chain 0} {$chain < 16} {incr chain} {
    set shift_clock [lindex {rx_clk0 rx_clk1 axi_clk} $chain]
    if {$shift_clock eq ""} {
        set shift_clock core_clk
    }
    switch $shift_clock {
        core_clk { set chain_side $core_side }
        axi_clk  { set chain_side $axi_side }
        default  { set chain_side [at_mean_arrival $shift_clock] }
    }
    set_input_delay  {*}$chain_side -max $port_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_side -min 0   [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_side -max $port_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_side -min 0   [get_ports "scan_out\[$chain\]"]
}
