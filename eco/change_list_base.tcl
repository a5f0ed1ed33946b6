# ============================================================================
# change_list_base.tcl    Spare gates of the Cm mend, 2.0
# ============================================================================
# Written by eco/change_list.py from the released layout; do not edit.

set sources {
    cm_d0          {_26615_}
    cm_d1          {_26619_}
    cm_d10         {_26649_}
    cm_d11         {_26652_}
    cm_d12         {_26655_}
    cm_d13         {_26658_}
    cm_d2          {_26622_}
    cm_d3          {_26625_}
    cm_d4          {_26629_}
    cm_d5          {_26633_}
    cm_d6          {_26636_}
    cm_d7          {_26639_}
    cm_d8          {_26642_}
    cm_d9          {_26646_}
    cm_n0          {_04808_}
    cm_n1          {_04809_}
    cm_n10         {_04818_}
    cm_n11         {_04819_}
    cm_n12         {_04820_}
    cm_n13         {_04821_}
    cm_n2          {_04810_}
    cm_n3          {_04811_}
    cm_n4          {_04812_}
    cm_n5          {_04813_}
    cm_n6          {_04814_}
    cm_n7          {_04815_}
    cm_n8          {_04816_}
    cm_n9          {_04817_}
    frame_cm_n0    {_03234_}
    frame_cm_n1    {_03235_}
    frame_cm_n10   {_03244_}
    frame_cm_n11   {_03245_}
    frame_cm_n12   {_03246_}
    frame_cm_n13   {_03247_}
    frame_cm_n2    {_03236_}
    frame_cm_n3    {_03237_}
    frame_cm_n4    {_03238_}
    frame_cm_n5    {_03239_}
    frame_cm_n6    {_03240_}
    frame_cm_n7    {_03241_}
    frame_cm_n8    {_03242_}
    frame_cm_n9    {_03243_}
    frame_n        {_09266_}
    old_acc0       {_38598_}
    old_acc1       {_38605_}
    old_acc2       {_38609_}
    old_acc3       {_38614_}
    old_acc4       {_38618_}
    old_acc5       {_38623_}
    old_acc6       {_38628_}
    old_acc7       {_38632_}
    old_client0    {_28421_}
    old_client1    {_28424_}
    old_group_data {_39087_}
    old_param16_n  {_23688_}
    old_param17_n  {_23692_}
    param_selected_n {_23614_}
    reset          {net1874}
    row0           {_25863_}
    row_n0         {_05000_}
    row_n1         {_05001_}
    run            {_25869_}
    start_run      {_25865_}
    valid_frame_n  {_25858_}
    valid_n        {_09236_}
    word74_zero    {_25855_}
    word_n0        {_05002_}
    word_n1        {_05003_}
    word_n2        {_05004_}
    word_n3        {_05005_}
    word_n4        {_05006_}
    word_n5        {_05007_}
    word_n6        {_05008_}
    word_n7        {_05009_}
}

# Spare, master, pins with their signals, registers served, distance (um)
set cells {
    spare_4_3_4      NAND2x1_ASAP7_75t_L  {A word_n2 B word_n3 Y word23_n} first_group      31.2
    spare_3_4_3      NAND2x1_ASAP7_75t_L  {A word_n0 B word_n1 Y word01} first_group      24.4
    spare_3_2_1      INVx2_ASAP7_75t_L    {A word01 Y word01_zero} first_group       2.6
    spare_3_2_4      NAND2x1_ASAP7_75t_L  {A row0 B word74_zero Y high_words_n} first_group      51.9
    spare_3_3_5      NOR2x1_ASAP7_75t_L   {A word23_n B valid_frame_n Y frame_words} first_group      15.4
    spare_3_2_6      NOR2x1_ASAP7_75t_L   {A high_words_n B reset Y row_run} first_group      40.8
    spare_3_2_10     OAI21x1_ASAP7_75t_L  {A1 frame_words A2 frame_words B row_run Y first_n} first_group      27.3
    spare_3_2_9      AOI21x1_ASAP7_75t_L  {A1 first_n A2 first_n B word01_zero Y select_gate} first_group       1.8
    spare_3_3_2      BUFx4_ASAP7_75t_L    {A select_gate Y select} first_group      20.1
    spare_2_3_0      INVx2_ASAP7_75t_L    {A select Y select_n} first_group      26.8
    spare_4_3_2      BUFx4_ASAP7_75t_L    {A select_n Y select_even_n} first_group      26.9
    spare_2_3_2      BUFx4_ASAP7_75t_L    {A select_n Y select_odd_n} first_group      37.3
    spare_4_4_4      NAND2x1_ASAP7_75t_L  {A frame_cm_n13 B frame_cm_n12 Y high_a} reach            28.2
    spare_4_4_3      NAND2x1_ASAP7_75t_L  {A frame_cm_n11 B frame_cm_n10 Y high_b} reach            25.8
    spare_3_5_3      NAND2x1_ASAP7_75t_L  {A frame_cm_n9 B frame_cm_n8 Y high_c} reach            50.8
    spare_3_4_5      NOR2x1_ASAP7_75t_L   {A frame_cm_n5 B frame_cm_n4 Y ones_a} reach            18.9
    spare_4_4_5      NOR2x1_ASAP7_75t_L   {A frame_cm_n3 B frame_cm_n2 Y ones_b} reach            23.7
    spare_3_5_4      NAND2x1_ASAP7_75t_L  {A ones_a B ones_b Y ones_n} reach            31.3
    spare_3_5_10     OAI21x1_ASAP7_75t_L  {A1 ones_n A2 frame_cm_n1 B frame_cm_n6 Y low_six} reach            35.8
    spare_3_4_0      INVx2_ASAP7_75t_L    {A frame_cm_n7 Y cm7} reach            20.6
    spare_4_4_6      NOR2x1_ASAP7_75t_L   {A high_a B high_b Y high_ab_n} reach            25.1
    spare_3_5_9      AOI21x1_ASAP7_75t_L  {A1 low_six A2 cm7 B high_c Y low_c_n} reach            21.3
    spare_1_4_3      NAND2x1_ASAP7_75t_L  {A high_ab_n B low_c_n Y reach} reach            68.1
    spare_2_4_1      INVx2_ASAP7_75t_L    {A reach Y reach_n} reach            11.6
    spare_2_4_4      NAND2x1_ASAP7_75t_L  {A select B reach_n Y keep_even_gate} acc_keep         43.1
    spare_3_4_2      BUFx4_ASAP7_75t_L    {A keep_even_gate Y keep_even_n} acc_keep          0.4
    spare_2_4_10     OAI21x1_ASAP7_75t_L  {A1 select A2 select B reach_n Y keep_odd_gate} acc_keep         45.0
    spare_2_4_2      BUFx4_ASAP7_75t_L    {A keep_odd_gate Y keep_odd_n} acc_keep         24.7
    spare_2_4_3      NAND2x1_ASAP7_75t_L  {A select B reach Y set_data_n} data_keep        41.1
    spare_5_4_3      NAND2x1_ASAP7_75t_L  {A select_even_n B old_acc0 Y hold_acc0} acc0             43.4
    spare_4_4_10     OAI21x1_ASAP7_75t_L  {A1 frame_cm_n0 A2 keep_even_n B hold_acc0 Y new_acc0} acc0             18.0
    spare_2_4_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n1 B tie Y frame_cm_copy1} acc1             44.1
    spare_2_4_6      NOR2x1_ASAP7_75t_L   {A frame_cm_copy1 B keep_odd_n Y take_acc1} acc1             12.1
    spare_3_4_9      AOI21x1_ASAP7_75t_L  {A1 select_odd_n A2 old_acc1 B take_acc1 Y new_acc1_n} acc1             13.4
    spare_3_4_1      INVx2_ASAP7_75t_L    {A new_acc1_n Y new_acc1} acc1              6.5
    spare_5_4_4      NAND2x1_ASAP7_75t_L  {A select_even_n B old_acc2 Y hold_acc2} acc2             44.6
    spare_4_4_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n2 B tie Y frame_cm_copy2} acc2             24.9
    spare_5_4_10     OAI21x1_ASAP7_75t_L  {A1 frame_cm_copy2 A2 keep_even_n B hold_acc2 Y new_acc2} acc2             35.5
    spare_4_3_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n3 B tie Y frame_cm_copy3} acc3             36.8
    spare_2_3_6      NOR2x1_ASAP7_75t_L   {A frame_cm_copy3 B keep_odd_n Y take_acc3} acc3             26.5
    spare_3_3_9      AOI21x1_ASAP7_75t_L  {A1 select_odd_n A2 old_acc3 B take_acc3 Y new_acc3_n} acc3             23.1
    spare_3_3_1      INVx2_ASAP7_75t_L    {A new_acc3_n Y new_acc3} acc3             18.1
    spare_4_3_3      NAND2x1_ASAP7_75t_L  {A select_even_n B old_acc4 Y hold_acc4} acc4             44.5
    spare_3_3_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n4 B tie Y frame_cm_copy4} acc4             30.8
    spare_4_3_10     OAI21x1_ASAP7_75t_L  {A1 frame_cm_copy4 A2 keep_even_n B hold_acc4 Y new_acc4} acc4             30.6
    spare_3_4_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n5 B tie Y frame_cm_copy5} acc5             20.2
    spare_2_4_5      NOR2x1_ASAP7_75t_L   {A frame_cm_copy5 B keep_odd_n Y take_acc5} acc5              0.4
    spare_4_4_9      AOI21x1_ASAP7_75t_L  {A1 select_odd_n A2 old_acc5 B take_acc5 Y new_acc5_n} acc5             34.5
    spare_4_4_1      INVx2_ASAP7_75t_L    {A new_acc5_n Y new_acc5} acc5             34.3
    spare_3_4_4      NAND2x1_ASAP7_75t_L  {A select_even_n B old_acc6 Y hold_acc6} acc6             16.8
    spare_3_5_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n6 B tie Y frame_cm_copy6} acc6             55.3
    spare_3_4_10     OAI21x1_ASAP7_75t_L  {A1 frame_cm_copy6 A2 keep_even_n B hold_acc6 Y new_acc6} acc6             24.7
    spare_2_3_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n7 B tie Y frame_cm_copy7} acc7             46.8
    spare_2_3_9      AOI21x1_ASAP7_75t_L  {A1 frame_cm_copy7 A2 frame_cm_copy7 B keep_odd_n Y take_acc7} acc7             65.2
    spare_4_3_9      AOI21x1_ASAP7_75t_L  {A1 select_odd_n A2 old_acc7 B take_acc7 Y new_acc7_n} acc7             35.1
    spare_4_3_1      INVx2_ASAP7_75t_L    {A new_acc7_n Y new_acc7} acc7             21.6
    spare_3_3_3      NAND2x1_ASAP7_75t_L  {A select_even_n B old_group_data Y hold_group_data} group_data       28.2
    spare_3_3_4      NAND2x1_ASAP7_75t_L  {A set_data_n B hold_group_data Y new_group_data} group_data       21.0
    spare_2_3_4      NAND2x1_ASAP7_75t_L  {A select_odd_n B old_client0 Y hold_client0} client0          45.3
    spare_2_3_10     OAI21x1_ASAP7_75t_L  {A1 set_data_n A2 set_data_n B hold_client0 Y new_client0} client0          42.5
    spare_3_3_10     OAI21x1_ASAP7_75t_L  {A1 select_odd_n A2 select_odd_n B old_client1 Y hold_client1} client1          25.0
    spare_2_3_3      NAND2x1_ASAP7_75t_L  {A set_data_n B hold_client1 Y new_client1} client1          40.4
    spare_5_3_1      INVx2_ASAP7_75t_L    {A param_selected_n Y param_selected} param            36.8
    spare_4_3_5      NOR2x1_ASAP7_75t_L   {A old_param16_n B param_selected Y new_param16} param            19.7
    spare_5_3_10     OAI21x1_ASAP7_75t_L  {A1 old_param17_n A2 old_param17_n B param_selected_n Y new_param17} param            39.1
    spare_2_4_0      INVx2_ASAP7_75t_L    {A cm_d1 Y cm_d_n1} cm_current1      35.2
    spare_4_4_0      INVx2_ASAP7_75t_L    {A cm_d4 Y cm_d_n4} cm_current4      24.2
    spare_3_5_0      INVx2_ASAP7_75t_L    {A cm_d5 Y cm_d_n5} cm_current5      44.1
    spare_3_3_0      INVx2_ASAP7_75t_L    {A cm_d9 Y cm_d_n9} cm_current9      27.1
    spare_3_2_0      INVx2_ASAP7_75t_L    {A row0 Y row0_n} cm_frame         53.9
    spare_3_3_6      NOR2x1_ASAP7_75t_L   {A frame_n B row0_n Y window} cm_frame         25.4
    spare_5_4_1      INVx2_ASAP7_75t_L    {A window Y window_n} cm_frame         52.7
    spare_5_4_5      NOR2x1_ASAP7_75t_L   {A window_n B reset Y window_run} cm_frame         57.7
    spare_4_3_6      NOR2x1_ASAP7_75t_L   {A reset B window Y window_idle} cm_frame         32.8
    spare_4_3_0      INVx2_ASAP7_75t_L    {A window_idle Y window_or_reset} cm_frame         46.5
    spare_5_4_0      INVx2_ASAP7_75t_L    {A window_run Y window_run_n} cm_frame         42.8
}

# Existing pins that move to a signal of the mend
set moved_pins {
    {_55402_} A2  cm_d0
    {_55402_} A3  cm_d0
    {_55404_} B2  cm_d_n1
    {_55407_} A2  cm_d2
    {_55407_} A3  cm_d2
    {_55410_} A2  cm_d3
    {_55410_} A3  cm_d3
    {_55411_} B2  cm_d_n4
    {_55412_} B2  cm_d_n5
    {_55415_} A2  cm_d6
    {_55415_} A3  cm_d6
    {_55418_} A2  cm_d7
    {_55418_} A3  cm_d7
    {_55421_} B1  cm_d8
    {_55422_} B2  cm_d_n9
    {_55425_} A2  cm_d10
    {_55425_} A3  cm_d10
    {_55428_} A2  cm_d11
    {_55428_} A3  cm_d11
    {_55431_} A2  cm_d12
    {_55431_} A3  cm_d12
    {_55434_} A2  cm_d13
    {_55434_} A3  cm_d13
    {_67536_} A1  window_or_reset
    {_67536_} B1  window_run_n
    {_67538_} A1  window_run
    {_67538_} B2  window_idle
    {_67539_} A1  window_or_reset
    {_67539_} B1  window_run_n
    {_67540_} A1  window_or_reset
    {_67540_} B1  window_run_n
    {_67541_} A2  window_or_reset
    {_67541_} B1  window_run_n
    {_67542_} A1  window_or_reset
    {_67542_} B1  window_run_n
    {_67544_} A1  window_run
    {_67544_} B2  window_idle
    {_67547_} A1  window_run
    {_67547_} B2  window_idle
    {_67584_} A1  window_or_reset
    {_67584_} B1  window_run_n
    {_67585_} A1  window_run
    {_67585_} B2  window_idle
    {_67587_} A1  window_or_reset
    {_67587_} B1  window_run_n
    {_67588_} A1  window_or_reset
    {_67588_} B1  window_run_n
    {_67589_} A1  window_or_reset
    {_67589_} B1  window_run_n
    {_67591_} A1  window
    {_67591_} B2  window_idle
    {_67592_} A1  window_run
    {_67592_} B2  window_idle
    {_67595_} A1  window
    {_67595_} B2  window_idle
    {_67596_} A1  window_run
    {_67596_} B2  window_idle
    {u_core_registers.simple_read_q[16]$_DFF_P_} D   new_param16
    {u_core_registers.simple_read_q[17]$_DFF_P_} D   new_param17
    {u_gmp_positions.acc[0]$_SDFFE_PP0P_} D   new_acc0
    {u_gmp_positions.acc[1]$_SDFFE_PP0P_} D   new_acc1
    {u_gmp_positions.acc[2]$_SDFFE_PP0P_} D   new_acc2
    {u_gmp_positions.acc[3]$_SDFFE_PP0P_} D   new_acc3
    {u_gmp_positions.acc[4]$_SDFFE_PP0P_} D   new_acc4
    {u_gmp_positions.acc[5]$_SDFFE_PP0P_} D   new_acc5
    {u_gmp_positions.acc[6]$_SDFFE_PP0P_} D   new_acc6
    {u_gmp_positions.acc[7]$_SDFFE_PP0P_} D   new_acc7
    {u_gmp_positions.group_data$_SDFFE_PP0P_} D   new_group_data
    {u_gmp_positions.p_client[0]$_SDFF_PP0_} D   new_client0
    {u_gmp_positions.p_client[1]$_SDFF_PP0_} D   new_client1
}
