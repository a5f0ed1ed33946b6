# ============================================================================
# change_list_b.tcl    Spare gates of the Cm mend, B
# ============================================================================
# Written by eco/change_list.py from the released layout; do not edit.

set sources {
    cm_d0          {_26747_}
    cm_d1          {_26750_}
    cm_d10         {_26777_}
    cm_d11         {_26780_}
    cm_d12         {_26783_}
    cm_d13         {_26786_}
    cm_d2          {_26753_}
    cm_d3          {_26756_}
    cm_d4          {_26759_}
    cm_d5          {_26762_}
    cm_d6          {_26765_}
    cm_d7          {_26768_}
    cm_d8          {_26771_}
    cm_d9          {net5710}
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
    old_acc0       {_38879_}
    old_acc1       {_38883_}
    old_acc2       {_38888_}
    old_acc3       {_38892_}
    old_acc4       {_38896_}
    old_acc5       {_38901_}
    old_acc6       {_38906_}
    old_acc7       {_38910_}
    old_client0    {_28771_}
    old_client1    {_28773_}
    old_group_data {_39353_}
    old_param16_n  {_23900_}
    old_param17_n  {_23904_}
    param_selected_n {_23822_}
    reset          {net1846}
    row0           {_26061_}
    row_n0         {_05000_}
    row_n1         {_05001_}
    run            {net1616}
    start_run      {_26069_}
    valid_frame_n  {_26058_}
    valid_n        {_09236_}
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
    spare_3_2_4      NAND2x1_ASAP7_75t_L  {A word_n2 B word_n3 Y word23_n} first_group      16.1
    spare_3_3_3      NAND2x1_ASAP7_75t_L  {A word_n0 B word_n1 Y word01} first_group      48.3
    spare_3_3_0      INVx2_ASAP7_75t_L    {A word01 Y word01_zero} first_group       2.9
    spare_3_0_10     OAI21x1_ASAP7_75t_L  {A1 word_n4 A2 word_n4 B word_n5 Y word45_n} first_group      48.5
    spare_3_2_3      NAND2x1_ASAP7_75t_L  {A word_n6 B word_n7 Y word67_n} first_group      14.2
    spare_3_0_9      AOI21x1_ASAP7_75t_L  {A1 word45_n A2 word45_n B word67_n Y word74_zero} first_group       0.4
    spare_3_0_3      NAND2x1_ASAP7_75t_L  {A row0 B word74_zero Y high_words_n} first_group      26.5
    spare_2_2_6      NOR2x1_ASAP7_75t_L   {A word23_n B valid_frame_n Y frame_words} first_group      46.0
    spare_3_0_5      NOR2x1_ASAP7_75t_L   {A high_words_n B reset Y row_run} first_group      29.8
    spare_2_0_4      NAND2x1_ASAP7_75t_L  {A frame_words B row_run Y first_n} first_group      72.6
    spare_2_0_5      NOR2x1_ASAP7_75t_L   {A first_n B word01_zero Y select_gate} first_group      70.4
    spare_2_0_2      BUFx4_ASAP7_75t_L    {A select_gate Y select} first_group      80.4
    spare_2_1_0      INVx2_ASAP7_75t_L    {A select Y select_n} first_group      30.9
    spare_2_1_2      BUFx4_ASAP7_75t_L    {A select_n Y select_even_n} first_group      41.5
    spare_2_2_2      BUFx4_ASAP7_75t_L    {A select_n Y select_odd_n} first_group      30.8
    spare_1_2_3      NAND2x1_ASAP7_75t_L  {A frame_cm_n13 B frame_cm_n12 Y high_a} reach            44.1
    spare_1_2_4      NAND2x1_ASAP7_75t_L  {A frame_cm_n11 B frame_cm_n10 Y high_b} reach            40.8
    spare_2_2_4      NAND2x1_ASAP7_75t_L  {A frame_cm_n9 B frame_cm_n8 Y high_c} reach            16.8
    spare_2_2_5      NOR2x1_ASAP7_75t_L   {A frame_cm_n5 B frame_cm_n4 Y ones_a} reach            18.6
    spare_3_2_6      NOR2x1_ASAP7_75t_L   {A frame_cm_n3 B frame_cm_n2 Y ones_b} reach            19.1
    spare_2_1_3      NAND2x1_ASAP7_75t_L  {A ones_a B ones_b Y ones_n} reach            20.6
    spare_2_0_10     OAI21x1_ASAP7_75t_L  {A1 ones_n A2 frame_cm_n1 B frame_cm_n6 Y low_six} reach            51.0
    spare_3_1_0      INVx2_ASAP7_75t_L    {A frame_cm_n7 Y cm7} reach            33.1
    spare_1_2_5      NOR2x1_ASAP7_75t_L   {A high_a B high_b Y high_ab_n} reach             0.5
    spare_2_0_9      AOI21x1_ASAP7_75t_L  {A1 low_six A2 cm7 B high_c Y low_c_n} reach            28.1
    spare_2_0_3      NAND2x1_ASAP7_75t_L  {A high_ab_n B low_c_n Y reach} reach            40.6
    spare_3_0_1      INVx2_ASAP7_75t_L    {A reach Y reach_n} reach            50.6
    spare_3_3_4      NAND2x1_ASAP7_75t_L  {A select B reach_n Y keep_even_gate} acc_keep         51.6
    spare_3_3_2      BUFx4_ASAP7_75t_L    {A keep_even_gate Y keep_even_n} acc_keep         31.1
    spare_4_2_4      NAND2x1_ASAP7_75t_L  {A select B reach_n Y keep_odd_gate} acc_keep         43.3
    spare_4_2_2      BUFx4_ASAP7_75t_L    {A keep_odd_gate Y keep_odd_n} acc_keep         24.5
    spare_3_0_4      NAND2x1_ASAP7_75t_L  {A select B reach Y set_data_n} data_keep        52.8
    spare_1_2_10     OAI21x1_ASAP7_75t_L  {A1 select_even_n A2 select_even_n B old_acc0 Y hold_acc0} acc0             45.5
    spare_2_2_10     OAI21x1_ASAP7_75t_L  {A1 frame_cm_n0 A2 keep_even_n B hold_acc0 Y new_acc0} acc0             14.8
    spare_2_1_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n1 B tie Y frame_cm_copy1} acc1             43.5
    spare_3_1_5      NOR2x1_ASAP7_75t_L   {A frame_cm_copy1 B keep_odd_n Y take_acc1} acc1             27.7
    spare_3_1_9      AOI21x1_ASAP7_75t_L  {A1 select_odd_n A2 old_acc1 B take_acc1 Y new_acc1_n} acc1             28.1
    spare_3_1_1      INVx2_ASAP7_75t_L    {A new_acc1_n Y new_acc1} acc1             30.6
    spare_2_2_3      NAND2x1_ASAP7_75t_L  {A select_even_n B old_acc2 Y hold_acc2} acc2             17.3
    spare_3_2_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n2 B tie Y frame_cm_copy2} acc2             22.2
    spare_3_1_10     OAI21x1_ASAP7_75t_L  {A1 frame_cm_copy2 A2 keep_even_n B hold_acc2 Y new_acc2} acc2             33.1
    spare_4_2_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n3 B tie Y frame_cm_copy3} acc3             42.7
    spare_4_2_5      NOR2x1_ASAP7_75t_L   {A frame_cm_copy3 B keep_odd_n Y take_acc3} acc3             27.2
    spare_2_2_9      AOI21x1_ASAP7_75t_L  {A1 select_odd_n A2 old_acc3 B take_acc3 Y new_acc3_n} acc3             33.3
    spare_2_2_1      INVx2_ASAP7_75t_L    {A new_acc3_n Y new_acc3} acc3              8.3
    spare_4_2_10     OAI21x1_ASAP7_75t_L  {A1 select_even_n A2 select_even_n B old_acc4 Y hold_acc4} acc4             51.1
    spare_2_2_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n4 B tie Y frame_cm_copy4} acc4             21.5
    spare_3_2_10     OAI21x1_ASAP7_75t_L  {A1 frame_cm_copy4 A2 keep_even_n B hold_acc4 Y new_acc4} acc4             15.6
    spare_3_1_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n5 B tie Y frame_cm_copy5} acc5             27.5
    spare_3_1_6      NOR2x1_ASAP7_75t_L   {A frame_cm_copy5 B keep_odd_n Y take_acc5} acc5             39.5
    spare_2_1_9      AOI21x1_ASAP7_75t_L  {A1 select_odd_n A2 old_acc5 B take_acc5 Y new_acc5_n} acc5             33.5
    spare_2_1_1      INVx2_ASAP7_75t_L    {A new_acc5_n Y new_acc5} acc5             20.1
    spare_2_1_4      NAND2x1_ASAP7_75t_L  {A select_even_n B old_acc6 Y hold_acc6} acc6             38.7
    spare_2_0_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n6 B tie Y frame_cm_copy6} acc6             64.7
    spare_2_1_10     OAI21x1_ASAP7_75t_L  {A1 frame_cm_copy6 A2 keep_even_n B hold_acc6 Y new_acc6} acc6             32.6
    spare_4_1_11     XOR2x2_ASAP7_75t_L   {A frame_cm_n7 B tie Y frame_cm_copy7} acc7             53.6
    spare_4_2_6      NOR2x1_ASAP7_75t_L   {A frame_cm_copy7 B keep_odd_n Y take_acc7} acc7             15.7
    spare_3_2_9      AOI21x1_ASAP7_75t_L  {A1 select_odd_n A2 old_acc7 B take_acc7 Y new_acc7_n} acc7             30.6
    spare_3_2_0      INVx2_ASAP7_75t_L    {A new_acc7_n Y new_acc7} acc7             13.3
    spare_4_2_3      NAND2x1_ASAP7_75t_L  {A select_even_n B old_group_data Y hold_group_data} group_data       42.0
    spare_4_1_10     OAI21x1_ASAP7_75t_L  {A1 set_data_n A2 set_data_n B hold_group_data Y new_group_data} group_data       42.5
    spare_3_1_4      NAND2x1_ASAP7_75t_L  {A select_odd_n B old_client0 Y hold_client0} client0          20.0
    spare_3_1_3      NAND2x1_ASAP7_75t_L  {A set_data_n B hold_client0 Y new_client0} client0          25.3
    spare_4_1_4      NAND2x1_ASAP7_75t_L  {A select_odd_n B old_client1 Y hold_client1} client1          43.3
    spare_4_1_3      NAND2x1_ASAP7_75t_L  {A set_data_n B hold_client1 Y new_client1} client1          30.4
    spare_4_2_1      INVx2_ASAP7_75t_L    {A param_selected_n Y param_selected} param            20.8
    spare_4_2_9      AOI21x1_ASAP7_75t_L  {A1 old_param16_n A2 old_param16_n B param_selected Y new_param16} param            13.4
    spare_4_3_3      NAND2x1_ASAP7_75t_L  {A old_param17_n B param_selected_n Y new_param17} param            42.4
    spare_3_2_1      INVx2_ASAP7_75t_L    {A row0 Y row0_n} cm_frame         11.1
    spare_3_2_5      NOR2x1_ASAP7_75t_L   {A frame_n B row0_n Y window} cm_frame         22.2
    spare_4_1_1      INVx2_ASAP7_75t_L    {A window Y window_n} cm_frame         32.8
    spare_4_1_5      NOR2x1_ASAP7_75t_L   {A window_n B reset Y window_run} cm_frame         47.7
    spare_4_1_9      AOI21x1_ASAP7_75t_L  {A1 reset A2 reset B window Y window_idle} cm_frame         46.9
    spare_2_2_0      INVx2_ASAP7_75t_L    {A window_idle Y window_or_reset} cm_frame         13.8
    spare_4_1_0      INVx2_ASAP7_75t_L    {A window_run Y window_run_n} cm_frame         54.2
}

# Existing pins that move to a signal of the mend
set moved_pins {
    {_55868_} B1  cm_d0
    {_55871_} B1  cm_d1
    {_55874_} B1  cm_d2
    {_55877_} A2  cm_d3
    {_55877_} A3  cm_d3
    {_55880_} A2  cm_d4
    {_55880_} A3  cm_d4
    {_55883_} A2  cm_d5
    {_55883_} A3  cm_d5
    {_55886_} A2  cm_d6
    {_55886_} A3  cm_d6
    {_55889_} A2  cm_d7
    {_55889_} A3  cm_d7
    {_55892_} A2  cm_d8
    {_55892_} A3  cm_d8
    {_55895_} A2  cm_d9
    {_55895_} A3  cm_d9
    {_55898_} A2  cm_d10
    {_55898_} A3  cm_d10
    {_55901_} A2  cm_d11
    {_55901_} A3  cm_d11
    {_55904_} B1  cm_d12
    {_55907_} A2  cm_d13
    {_55907_} A3  cm_d13
    {_67826_} A2  window_or_reset
    {_67826_} B2  window_run_n
    {_67828_} A1  window_idle
    {_67828_} B2  window_run
    {_67829_} A2  window_or_reset
    {_67829_} B1  window_run_n
    {_67831_} A2  window_or_reset
    {_67831_} B2  window_run_n
    {_67832_} A1  window_or_reset
    {_67832_} B2  window_run_n
    {_67833_} A1  window_run_n
    {_67833_} B1  window_or_reset
    {_67835_} A1  window_run
    {_67835_} B2  window_idle
    {_67836_} A2  window_or_reset
    {_67836_} B1  window_run_n
    {_67871_} A1  window_run_n
    {_67871_} B1  window_or_reset
    {_67872_} A1  window_run
    {_67872_} B2  window_idle
    {_67874_} A1  window_run_n
    {_67874_} B1  window_or_reset
    {_67875_} A2  window_or_reset
    {_67875_} B1  window_run_n
    {_67876_} A1  window_run_n
    {_67876_} B1  window_or_reset
    {_67877_} A1  window_run_n
    {_67877_} B2  window_or_reset
    {_67878_} A1  window_run
    {_67878_} B2  window_idle
    {_67880_} A2  window_or_reset
    {_67880_} B1  window_run_n
    {_67881_} A1  window_run
    {_67881_} B2  window_idle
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
