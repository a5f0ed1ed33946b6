# ============================================================================
# change_list.tcl    Spare-cell change list of code 63 and PARAM revision
# ============================================================================
# Derived from the patched RTL and its synthesis (eco/rtl.patch), mapped by
# hand onto spare gates of release 1.2.1, and proved against that synthesis
# by the sign-off command's equivalence check. Metal only: no cell is added,
# removed, moved or resized.

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# Each D net of these registers runs up to M6, so the change is made at the
# inputs of the last gate ahead of the D pin, whose nets stay below M5.
set registers {
    trig_out     {u_event_counters.trig_out$_SDFF_PP0_}
    trigger_now  {u_frame_capture.trigger_now$_SDFF_PP0_}
    param_bit16  {u_core_registers.simple_read_q[16]$_DFF_P_}
}

# Last gate of each register: its master and the pins that move, with the
# signal that each pin's net must carry before the change
set sites {
    trig_out     {AND3x1_ASAP7_75t_R  {B trig_select_n5  C trig_table}}
    trigger_now  {AND2x2_ASAP7_75t_R  {B capture_table}}
    param_bit16  {NAND2x1_ASAP7_75t_R {A param_term}}
}

# ----------------------------------------------------------------------------
# Signals of release 1.2.1
# ----------------------------------------------------------------------------

# Flops have only QN, so most sources are complements. A source named with
# "through" is the output of the single inverter that the named net drives,
# where the flop's own net reaches M5.
set sources {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend sources trig_select_n$bit    [list "u_core_registers.trig_out_select\[$bit\]\$_SDFF_PP0_" QN]
    lappend sources capture_select_n$bit [list "u_core_registers.capture_event_select\[$bit\]\$_SDFF_PP0_" QN]
}
foreach {signal flop} {
    jc_n0  {u_error_injector.ev_inj_jc[0]$_SDFF_PP0_}
    jc_n1  {u_error_injector.ev_inj_jc[1]$_DFF_P_}
    sh_n0  {u_error_injector.ev_inj_sh[0]$_SDFF_PP0_}
    sh_n1  {u_error_injector.ev_inj_sh[1]$_SDFF_PP0_}
    fcs_n0 {u_error_injector.ev_inj_fcs[0]$_SDFF_PP0_}
    fcs_n1 {u_error_injector.ev_inj_fcs[1]$_DFF_P_}
} {
    lappend sources $signal [list $flop QN]
}
foreach bit {0 1 2 4} {
    lappend sources register_n$bit [list "u_core_registers.register_q\[$bit\]\$_SDFF_PP0_" QN]
}
lappend sources register_3     {u_core_registers.register_q[3]$_SDFF_PP0_ QN through}
lappend sources capture_source {u_core_registers.capture_source_event$_SDFF_PP0_ QN through}

# ----------------------------------------------------------------------------
# Gates on spares
# ----------------------------------------------------------------------------

# Instance, master and pins with their signals. A signal that is not a source
# or a site net is a new net. AOI21 and OAI21 with A1 and A2 joined serve as
# NOR2 and NAND2. Clusters 3_2 and 3_3 lie beside both trigger gates and
# hold the final stages; 4_2, 2_2 and 4_3 hold the select and register
# decodes, which change only on a register write.
set cells {}
set serves {}

proc cell {name master pins} {
    lappend ::cells $name $master $pins
    dict set ::cell_registers $name $::serves
}

# Any applied injection: every bit of the three counts
set serves {trig_out trigger_now}
cell spare_3_2_3  NAND2x1_ASAP7_75t_L {A jc_n0 B jc_n1 Y jc_any}
cell spare_3_2_4  NAND2x1_ASAP7_75t_L {A sh_n0 B sh_n1 Y sh_any}
cell spare_3_2_10 OAI21x1_ASAP7_75t_L {A1 fcs_n0 A2 fcs_n0 B fcs_n1 Y fcs_any}
cell spare_3_2_5  NOR2x1_ASAP7_75t_L  {A jc_any B sh_any Y jc_sh_none}
cell spare_3_2_0  INVx2_ASAP7_75t_L   {A fcs_any Y fcs_none}
cell spare_3_3_10 OAI21x1_ASAP7_75t_L {A1 jc_sh_none A2 jc_sh_none B fcs_none Y any_injection}

# trig_out: TRIGGER[5:0] = 63 and any injection, ORed into the table entry
set serves trig_out
cell spare_4_2_5  NOR2x1_ASAP7_75t_L  {A trig_select_n0 B trig_select_n1 Y trig_code_01}
cell spare_4_2_6  NOR2x1_ASAP7_75t_L  {A trig_select_n2 B trig_select_n3 Y trig_code_23}
cell spare_4_2_9  AOI21x1_ASAP7_75t_L {A1 trig_select_n4 A2 trig_select_n4 B trig_select_n5 Y trig_code_45}
cell spare_4_2_3  NAND2x1_ASAP7_75t_L {A trig_code_01 B trig_code_23 Y trig_code_low_n}
cell spare_3_3_3  NAND2x1_ASAP7_75t_L {A trig_code_45 B any_injection Y trig_high_any_n}
cell spare_3_3_5  NOR2x1_ASAP7_75t_L  {A trig_code_low_n B trig_high_any_n Y trig_any}
cell spare_3_3_9  AOI21x1_ASAP7_75t_L {A1 trig_select_n5 A2 trig_table B trig_any Y trig_next_n}
cell spare_3_3_0  INVx2_ASAP7_75t_L   {A trig_next_n Y trig_next}

# trigger_now: TRIGGER[13:8] = 63, capture source on, any injection
set serves trigger_now
cell spare_2_2_5  NOR2x1_ASAP7_75t_L  {A capture_select_n0 B capture_select_n1 Y capture_code_01}
cell spare_2_2_6  NOR2x1_ASAP7_75t_L  {A capture_select_n2 B capture_select_n3 Y capture_code_23}
cell spare_2_2_9  AOI21x1_ASAP7_75t_L {A1 capture_select_n4 A2 capture_select_n4 B capture_select_n5 Y capture_code_45}
cell spare_2_2_3  NAND2x1_ASAP7_75t_L {A capture_code_01 B capture_code_23 Y capture_code_low_n}
cell spare_3_3_4  NAND2x1_ASAP7_75t_L {A capture_code_45 B any_injection Y capture_high_any_n}
cell spare_3_2_6  NOR2x1_ASAP7_75t_L  {A capture_code_low_n B capture_high_any_n Y capture_any}
cell spare_3_2_9  AOI21x1_ASAP7_75t_L {A1 capture_any A2 capture_source B capture_table Y capture_next_n}
cell spare_3_2_1  INVx2_ASAP7_75t_L   {A capture_next_n Y capture_next}

# PARAM[16]: register code 2 (PARAM) sets the bit
set serves param_bit16
cell spare_4_3_3  NAND2x1_ASAP7_75t_L {A register_n0 B register_n2 Y register_02_n}
cell spare_4_3_5  NOR2x1_ASAP7_75t_L  {A register_n1 B register_3 Y register_13}
cell spare_4_3_4  NAND2x1_ASAP7_75t_L {A register_13 B register_n4 Y register_134_n}
cell spare_4_3_6  NOR2x1_ASAP7_75t_L  {A register_02_n B register_134_n Y param_selected}
cell spare_3_3_1  INVx2_ASAP7_75t_L   {A param_term Y param_term_n}
cell spare_3_3_6  NOR2x1_ASAP7_75t_L  {A param_term_n B param_selected Y param_next_term}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# 28 new nets, 24 source nets, the three site nets whose gate pin moves and
# both tie nets of each of the five clusters. The sign-off goal on rerouted
# nets is twice this.
set touched_nets 65

# ----------------------------------------------------------------------------
# Moved site pins
# ----------------------------------------------------------------------------

# Both AND3 inputs that carried the select bit and the table take the new
# term, so that the gate computes the reset gate and the OR's result.
set moved_pins {
    trig_out     {B trig_next C trig_next}
    trigger_now  {B capture_next}
    param_bit16  {A param_next_term}
}
