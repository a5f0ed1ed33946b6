# ============================================================================
# settings.tcl    Floorplan, grid and scan settings of whitney_gmp
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set flavours        {L R SL}
# The variant and its macros, from its design file by way of the build
set variant         $::env(FLOW_VARIANT)
set macro_masters   $::env(FLOW_MACROS)
set site_name       asap7sc7p5t
set tap_master      TAPCELL_ASAP7_75t_R
set lef_dir         $platform_dir/lef
# Eight threads unless the build names another count
set threads         [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Abstracts of the technology, the cells of each flavour and the macros
proc read_kit_lefs {} {
    global lef_dir flavours macro_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
}

# Plain fillers, one pair for each flavour, whose implant needs its own
proc filler_masters {} {
    global flavours
    set masters {}
    foreach flavour $flavours {
        lappend masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    return $masters
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cells with their scan twins plus macros, over the core. Port buffers and
# repair at placement add about 4% to the cell area. The outline is fixed, so
# a later release on it may only come in under the figure.
set utilization     0.52
set repair_growth   0.04
set aspect_ratio    1.3
set core_margin     2.16

# Core fixed at RTL freeze: the routed cells of run F2 (7,124.6 um2) and the
# macros (7,188.4 um2) over 52%, at 1.3:1 on the site grid. Empty derives
# the core from the synthesized area instead.
set core_size       {189.162 145.53}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_halo      1.08
set pin_channel     10.0
set delay_line_x    0.60
set north_gap       0.0
set history_x       0.36
set schedule_east   22.0

# Derivative B reads 2.0's outline, pins and other macros from its start
# plan. Its four capture banks stand as two facing pairs, either side by
# side in the middle of the south edge (row) or one under each half (split,
# left edges from the core's west edge in um).
set start_plan      signoff/pin_plan_b.def
set capture_plan    [expr {[info exists ::env(FLOW_CAPTURE_PLAN)] ? $::env(FLOW_CAPTURE_PLAN) : "row"}]
set capture_channel 13.824
set capture_gap     10.8
set capture_split_x {19.84 122.84}

# SRAM clock pins lead their registers' mean arrival by this much at SS
# (clock tree stage). B's capture macros share less of the tree with their
# write registers than 2.0's pairs, so that 50 ps left two banks' data pins
# under the hold margin at FF on 2.0's rows and cost 238 hold cells (run
# V2). On B's own rows 62 ps keeps them clear (run V3).
set sram_lead       [dict get {base 50.0 b 62.0} $variant]

# Skew the tree builder aims at for each clock. On B's rows, 25 ps left the
# gated registers 11 ps after the free ones' mean at SS (run V3).
set tree_skew       [dict get {base 25 b 15} $variant]

# B feeds each egress lane leaf by a chain of its own, the same cells in
# every build, from the deepest core_clk tree net at lane_feed_level or
# above (the root is level 0) that lies above lane_feed_share of the
# registers that launch into the lanes' output flops. The rise and fall
# at the leaf then follow only the builder's trunk above that net, and the
# paths into the output flops keep their reconvergence credit down to it.
# The chain runs east or west from that net's driver and on to the leaf,
# where its last cell stands. Each cell adds about 15 ps and 2 ps of fall
# after rise at SS. Six cells land the leaf 14 ps early at SS and keep the
# forwarded clock's duty distortion at 1.1 GHz 1.6 ps inside its bound,
# where seven passed it (run J1). The chain's length holds for a feed at
# level 2, as in those runs: a feed at level 5, the deepest net above the
# share on the layout of run P1, put both leaves 99 ps after core_clk's
# mean at SS, and the egress paths then missed hold by 47 ps before repair.
set feed_buffer     BUFx12f_ASAP7_75t_L
set lane_feed       [dict get [list base {} b [list 0 [lrepeat 6 $feed_buffer] 1 [lrepeat 6 $feed_buffer]]] $variant]
set lane_feed_share 0.9
set lane_feed_level 2

# Clock slew at the egress lane flops, at SS (ps). The sign-off holds clock
# pins to 60 ps at TT, and a lane leaf's slew at SS reads 1.41 times its
# slew at TT, so 80 ps leaves 4 ps of the 84.6 that the bar allows.
set lane_leaf_slew  80.0

# Root buffers of the rx lane trees, largest first, and the mean insertion
# at SS that the smallest one taken may reach (ps): the specification
# allows 100, and the routed insertion has read up to 4 ps off the clock
# tree stage's estimate.
set rx_root_sizes    {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set rx_insertion_aim 88.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set side_pin_layer  M4
set north_pin_layer M5
set side_pin_pitch  0.384
set north_pin_pitch 0.48

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set top_layer       M7
# Three M7 bands of a ninth of the width each, kept for the other port
set band_layer      M7
set band_centres    {0.1667 0.5 0.8333}
set band_width      [expr {1.0 / 9}]

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

set tap_distance    25
set rail_width      0.018
set m5_strap        {0.12 0.072 5.4 0.30}
set m6_strap        {0.288 0.096 5.4 0.513}
set m7_strap        {0.544 0.128 10.8 1.0}
set macro_strap     {0.12 0.072 2.16 0.54}
# The delay-line register files are the smallest macros and draw as much
# as the largest, so their straps stand at half the pitch.
set dense_macros    {fakeregfile_32x46}
set dense_strap     {0.12 0.072 1.08 0.27}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     16
set scan_chain_max  800
# Chains 0 to 2 shift on these clocks and the rest on core_clk. The
# constraints time scan_in and scan_out by the same map.
set scan_own_chains {rx_clk0 rx_clk1 axi_clk}
set scan_main_clock core_clk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.62
# No scan-less flops, no clock gates beside the RTL's, no fractional drives
set dont_use        {ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* *x1p*_ASAP7_* *xp*_ASAP7_*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters for metal-only changes on a grid of columns by rows over the
# core, each of the mix below in one row. The cells are LVT, because a spare
# can stand 20 um from the logic that it patches and must drive that wire
# at 1 GHz.
set spare_prefix     spare_
set spare_grid       {6 6}
set spare_flavour    L
set spare_mix        {INVx2 2 BUFx4 1 NAND2x1 2 NOR2x1 2 TIELOx1 2 AOI21x1 1 OAI21x1 1 XOR2x2 1}
# Neither the kit nor the sign-off limits give a fanout, so each tie cell
# is held to the team's own 10 inputs.
set spare_tie_fanout 10
