# ============================================================================
# change_list.tcl    Gate-level change list of the schedule loop end
# ============================================================================
# Written by hand from eco/rtl.patch and proved against its synthesis by the
# sign-off command's equivalence check. Add-only: no cell of release 1.0 is
# removed, and the enable of SCHED_START's gate and the D pins of 19 flops
# move to new nets.

# ----------------------------------------------------------------------------
# Signals of release 1.0
# ----------------------------------------------------------------------------

# Every flop has only a QN output, so each source is the complement of its
# register. The reset is tapped from its buffer tree near each group.
set sources {
    request_n       {u_core_registers.schedule_request$_SDFF_PP0_ QN}
    write_n         {u_core_registers.write_q$_SDFF_PP0_ QN}
    address_n2      {u_core_registers.address_q[2]$_SDFF_PP0_ QN}
    address_n3      {u_core_registers.address_q[3]$_SDFF_PP0_ QN}
    address_n4      {u_core_registers.address_q[4]$_SDFF_PP0_ QN}
    inject_n        {u_core_registers.inject_enable$_SDFFE_PP0P_ QN}
    frame_start_n   {u_ingress.m_frame_start$_SDFF_PP0_ QN}
    start_gate_en   {u_error_injector.u_start_gate.u_cell ENA}
    start_gate_clk  {u_error_injector.u_start_gate.u_cell CLK}
    scan_enable     {u_error_injector.u_start_gate.u_cell SE}
}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend sources wdata_n$bit "u_core_registers.write_data_q\[$bit\]\$_SDFF_PP0_ QN"
    lappend sources answer_d$bit "u_error_injector.response_rdata\[$bit\]\$_SDFF_PP0_ D"
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend sources start_n$bit "u_error_injector.sched_start\[$bit\]\$_SDFF_PP0_ QN"
    lappend sources index_n$bit "u_error_injector.frame_index\[$bit\]\$_DFFE_PP_ QN"
    lappend sources index_d$bit "u_error_injector.frame_index\[$bit\]\$_DFFE_PP_ D"
}
for {set bit 2} {$bit < 16} {incr bit} {
    lappend sources access_n$bit "u_domain_handshake_core.access_address\[$bit\]\$_SDFFE_PP0P_ QN"
}
foreach bit {0 3} {
    lappend sources register_d$bit "u_core_registers.register_q\[$bit\]\$_SDFF_PP0_ D"
}

# Copies of core_reset_n taken from the tree, near the cells that read them
set reset_taps {
    reset_n_injector  {u_error_injector.sched_start[0]$_SDFF_PP0_}
    reset_n_registers {u_core_registers.register_q[0]$_SDFF_PP0_}
}
set reset_source {u_core_reset_sync.second_stage$_DFF_P_ QN}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Each entry is instance, master and its pins with their nets. A net that is
# not a source is new. New flops take the names that synthesis gives them.
# Each new gate drives its bank through a buffer, as SCHED_START's does, so
# that the new flops are clocked with that bank.
set cells {}

proc cell {name master pins} {
    lappend ::cells $name $master $pins
}

# One bit of a bank with a synchronous clear: its NOR2 D gate, then its
# scan flop, which takes the name that synthesis gives the register's bit.
# The gate and the nets STEM_d and STEM_n are named by the stem.
proc clear_bit {register stem bit clear data clock} {
    cell eco_${stem}_data$bit NOR2x1_ASAP7_75t_R [list A $clear B $data Y ${stem}_d$bit]
    cell "u_error_injector.$register\[$bit\]\$_SDFF_PP0_" SDFHx1_ASAP7_75t_R \
        [list CLK $clock D ${stem}_d$bit SE scan_enable QN ${stem}_n$bit]
}

# Local resets
cell eco_reset_end    INVx3_ASAP7_75t_R  {A reset_n_injector Y reset_end}
cell eco_reset_active INVx3_ASAP7_75t_R  {A reset_n_injector Y reset_active}

# SCHED_END bank: SCHED_START's select with address bit 4 set
cell eco_start_select NOR2x1_ASAP7_75t_R {A address_n2 B address_n3 Y start_select}
cell eco_end_write    NOR3x1_ASAP7_75t_R {A request_n B write_n C address_n4 Y end_write}
cell eco_end_load     AO21x1_ASAP7_75t_R {A1 end_write A2 start_select B reset_end Y end_load}
cell u_error_injector.u_end_gate.u_cell ICGx1_ASAP7_75t_L \
    {CLK start_gate_clk ENA end_load SE scan_enable GCLK end_gate_clock}
cell clkbuf_eco_end   BUFx12_ASAP7_75t_L {A end_gate_clock Y end_clock}
for {set bit 0} {$bit < 9} {incr bit} {
    clear_bit sched_end end $bit reset_end wdata_n$bit end_clock
}

# SCHED_START's gate stays shut on a write of SCHED_END
cell eco_start_load   OA21x2_ASAP7_75t_R {A1 reset_end A2 address_n4 B start_gate_en Y start_load}

# Loop in force, loaded while injection is off
cell eco_active_load  OR2x2_ASAP7_75t_R  {A reset_active B inject_n Y active_load}
cell u_error_injector.u_active_gate.u_cell ICGx1_ASAP7_75t_L \
    {CLK start_gate_clk ENA active_load SE scan_enable GCLK active_gate_clock}
cell clkbuf_eco_active BUFx12_ASAP7_75t_L {A active_gate_clock Y active_clock}
for {set bit 0} {$bit < 8} {incr bit} {
    clear_bit active_start active_start $bit reset_active start_n$bit active_clock
}
for {set bit 0} {$bit < 9} {incr bit} {
    clear_bit active_end active_end $bit reset_active end_n$bit active_clock
}

# Turn: a fetch of end_entry with end_enable set
for {set bit 0} {$bit < 8} {incr bit} {
    cell eco_turn_equal$bit XNOR2x1_ASAP7_75t_R [list A index_n$bit B active_end_n$bit Y equal$bit]
}
cell eco_turn_low     AND4x1_ASAP7_75t_R {A equal0 B equal1 C equal2 D equal3 Y equal_low}
cell eco_turn_high    AND4x1_ASAP7_75t_R {A equal4 B equal5 C equal6 D equal7 Y equal_high}
cell eco_turn_fetch   NOR3x1_ASAP7_75t_R {A frame_start_n B inject_n C active_end_n8 Y fetch_enabled}
cell eco_turn         AND3x2_ASAP7_75t_R {A fetch_enabled B equal_low C equal_high Y turn}

# Next entry: the loop's start on a turn, as before otherwise
for {set bit 0} {$bit < 8} {incr bit} {
    cell eco_turn_keep$bit NAND2x1_ASAP7_75t_R [list A turn B active_start_n$bit Y turn_keep$bit]
    cell eco_turn_index$bit OA21x2_ASAP7_75t_R [list A1 turn A2 index_d$bit B turn_keep$bit Y index_next$bit]
}

# Read of SCHED_END: a read with SCHED_START's select and address bit 4 set
cell eco_end_read     NOR3x1_ASAP7_75t_R {A request_n B address_n4 C reset_active Y end_read_request}
cell eco_end_answer   AND3x2_ASAP7_75t_R {A end_read_request B start_select C write_n Y end_read}
for {set bit 0} {$bit < 9} {incr bit} {
    cell eco_answer_keep$bit NAND2x1_ASAP7_75t_R [list A end_read B end_n$bit Y answer_keep$bit]
    cell eco_answer$bit OA21x2_ASAP7_75t_R [list A1 end_read A2 answer_d$bit B answer_keep$bit Y answer_next$bit]
}

# Decoder: 0x3C is a schedule register, code 9 where it was unmapped (0)
cell eco_decode_low   NOR2x1_ASAP7_75t_R {A access_n2 B access_n3 Y decode_low}
cell eco_decode_mid   NOR2x1_ASAP7_75t_R {A access_n4 B access_n5 Y decode_mid}
cell eco_decode_upper AND5x1_ASAP7_75t_R {A access_n6 B access_n7 C access_n8 D access_n9 E access_n10 Y decode_upper}
cell eco_decode_top   AND5x1_ASAP7_75t_R {A access_n11 B access_n12 C access_n13 D access_n14 E access_n15 Y decode_top}
cell eco_decode_end   AND5x1_ASAP7_75t_R {A decode_low B decode_mid C decode_upper D decode_top E reset_n_registers Y decode_end}
foreach bit {0 3} {
    cell eco_decode_code$bit OR2x2_ASAP7_75t_R [list A register_d$bit B decode_end Y register_next$bit]
}

# ----------------------------------------------------------------------------
# Pins of release 1.0 moved to new nets
# ----------------------------------------------------------------------------

set moved_pins {
    {u_error_injector.u_start_gate.u_cell ENA}    start_load
    {u_core_registers.register_q[0]$_SDFF_PP0_ D} register_next0
    {u_core_registers.register_q[3]$_SDFF_PP0_ D} register_next3
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend moved_pins "u_error_injector.frame_index\[$bit\]\$_DFFE_PP_ D" index_next$bit
}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend moved_pins "u_error_injector.response_rdata\[$bit\]\$_SDFF_PP0_ D" answer_next$bit
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The new flops join the chain of SCHED_START's bank just ahead of this flop.
set scan_before {u_error_injector.sched_start[0]$_SDFF_PP0_}
