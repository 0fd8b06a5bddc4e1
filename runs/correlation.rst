Flow against sign-off
=====================

The flow's slack on sign-off's 10 worst setup endpoints at the slow corner and
10 worst hold endpoints at the fast corner, in each mode. Of 60 endpoints
found in both, 60 lie within 20 ps; the largest difference is 4 ps and the
mean 0.8 ps.

======= ===== ====== ======================================================= ========= ============= =========
Mode    Check Corner Endpoint                                                Flow (ns) Sign-off (ns) Diff (ps)
======= ===== ====== ======================================================= ========= ============= =========
func    setup slow   u_line_buffer.read_capture_q[198]$_DFF_P_/D             0.444     0.445         -1
func    setup slow   u_band[0].u_filter.horizontal_group[1][1][26]$_DFF_P_/D 0.444     0.445         -1
func    setup slow   u_line_buffer.read_capture_q[246]$_DFF_P_/D             0.448     0.448         -1
func    setup slow   u_line_buffer.read_capture_q[229]$_DFF_P_/D             0.449     0.449         -1
func    setup slow   u_band[0].u_filter.horizontal_group[1][1][27]$_DFF_P_/D 0.448     0.450         -1
func    setup slow   u_line_buffer.read_capture_q[224]$_DFF_P_/D             0.449     0.450         -1
func    setup slow   u_line_buffer.read_capture_q[241]$_DFF_P_/D             0.450     0.451         -1
func    setup slow   u_line_buffer.read_capture_q[248]$_DFF_P_/D             0.451     0.452         -1
func    setup slow   u_line_buffer.read_capture_q[197]$_DFF_P_/D             0.451     0.452         -1
func    setup slow   u_line_buffer.read_capture_q[211]$_DFF_P_/D             0.452     0.452         -1
func    hold  fast   u_window.pixels_q[1425]$_DFF_P_/SCD                     0.091     0.090         +0
func    hold  fast   u_window.pixels_q[1418]$_DFF_P_/D                       0.107     0.107         +0
func    hold  fast   u_tile_accumulator.buffer[152]$_DFFE_PP_/SCD            0.111     0.112         -0
func    hold  fast   u_edge[1].u_lane.half_scaled[6][2][10]$_DFF_P_/SCD      0.113     0.113         -0
func    hold  fast   u_edge[1].u_lane.divisor[6][2]$_DFF_P_/SCD              0.113     0.113         -0
func    hold  fast   u_edge[1].u_lane.row_profile[2][3][6]$_DFF_P_/SCD       0.113     0.113         -0
func    hold  fast   u_edge[0].u_lane.level90[8][12]$_DFF_P_/D               0.114     0.114         -0
func    hold  fast   u_tile_statistics.fifo_memory[15][42]$_DFF_P_/SCD       0.115     0.115         -0
func    hold  fast   u_edge[0].u_lane.rising[9]$_DFF_P_/SCD                  0.115     0.115         -0
func    hold  fast   u_tile_statistics.next_data[2]$_DFF_PP0_/SCD            0.115     0.115         -0
shift   setup slow   u_apb_registers.committed[154]$_DFF_PP0_/D              6.097     6.097         -0
shift   setup slow   u_apb_registers.committed[155]$_DFF_PP0_/D              6.255     6.256         -1
shift   setup slow   u_apb_registers.committed[19]$_DFF_PP1_/D               6.338     6.338         -1
shift   setup slow   u_tile_statistics.base_state[2]$_DFFE_PP0P_/D           6.365     6.365         +0
shift   setup slow   u_apb_registers.committed[132]$_DFF_PP0_/D              6.399     6.399         +0
shift   setup slow   u_apb_registers.committed[22]$_DFF_PP0_/D               6.493     6.493         +0
shift   setup slow   u_tile_statistics.base_state[0]$_DFFE_PP0P_/D           6.531     6.531         -0
shift   setup slow   u_tile_statistics.base_acknowledge$_DFF_PP0_/D          6.539     6.539         -0
shift   setup slow   u_apb_registers.committed[133]$_DFF_PP0_/D              6.545     6.545         +0
shift   setup slow   u_apb_registers.committed[126]$_DFF_PP0_/D              6.677     6.677         +0
shift   hold  fast   u_window.pixels_q[1425]$_DFF_P_/SCD                     0.091     0.090         +0
shift   hold  fast   u_window.pixels_q[1418]$_DFF_P_/D                       0.107     0.107         +0
shift   hold  fast   u_tile_accumulator.buffer[152]$_DFFE_PP_/SCD            0.111     0.112         -0
shift   hold  fast   u_edge[1].u_lane.half_scaled[6][2][10]$_DFF_P_/SCD      0.113     0.113         -0
shift   hold  fast   u_edge[1].u_lane.divisor[6][2]$_DFF_P_/SCD              0.113     0.113         -0
shift   hold  fast   u_edge[1].u_lane.row_profile[2][3][6]$_DFF_P_/SCD       0.113     0.113         -0
shift   hold  fast   u_edge[0].u_lane.level90[8][12]$_DFF_P_/D               0.114     0.114         -0
shift   hold  fast   u_tile_statistics.fifo_memory[15][42]$_DFF_P_/SCD       0.115     0.115         -0
shift   hold  fast   u_edge[0].u_lane.rising[9]$_DFF_P_/SCD                  0.115     0.115         -0
shift   hold  fast   u_tile_statistics.next_data[2]$_DFF_PP0_/SCD            0.115     0.115         -0
capture setup slow   u_line_buffer.u_clock_gate.u_cell/SCE                   9.310     9.314         -4
capture setup slow   u_line_buffer.memory[4].u_capture_gate.u_cell/SCE       9.806     9.809         -3
capture setup slow   u_line_buffer.memory[5].u_capture_gate.u_cell/SCE       9.828     9.831         -3
capture setup slow   u_window.pixels_q[1364]$_DFF_P_/SCE                     10.409    10.412        -3
capture setup slow   u_window.pixels_q[1428]$_DFF_P_/SCE                     10.409    10.412        -3
capture setup slow   u_window.pixels_q[1394]$_DFF_P_/SCE                     10.410    10.413        -3
capture setup slow   u_window.pixels_q[1396]$_DFF_P_/SCE                     10.410    10.413        -3
capture setup slow   u_window.pixels_q[1426]$_DFF_P_/SCE                     10.411    10.414        -3
capture setup slow   u_edge[1].u_lane.column_profile[0][8][9]$_DFF_P_/SCE    10.582    10.585        -3
capture setup slow   u_window.pixels_q[1369]$_DFF_P_/SCE                     10.642    10.644        -3
capture hold  fast   u_window.pixels_q[1425]$_DFF_P_/SCD                     0.091     0.090         +0
capture hold  fast   u_window.pixels_q[1418]$_DFF_P_/D                       0.107     0.107         +0
capture hold  fast   u_tile_accumulator.buffer[152]$_DFFE_PP_/SCD            0.111     0.112         -0
capture hold  fast   u_edge[1].u_lane.half_scaled[6][2][10]$_DFF_P_/SCD      0.113     0.113         -0
capture hold  fast   u_edge[1].u_lane.divisor[6][2]$_DFF_P_/SCD              0.113     0.113         -0
capture hold  fast   u_edge[1].u_lane.row_profile[2][3][6]$_DFF_P_/SCD       0.113     0.113         -0
capture hold  fast   u_edge[0].u_lane.level90[8][12]$_DFF_P_/D               0.114     0.114         -0
capture hold  fast   u_tile_statistics.fifo_memory[15][42]$_DFF_P_/SCD       0.115     0.115         -0
capture hold  fast   u_edge[0].u_lane.rising[9]$_DFF_P_/SCD                  0.115     0.115         -0
capture hold  fast   u_tile_statistics.next_data[2]$_DFF_PP0_/SCD            0.115     0.115         -0
======= ===== ====== ======================================================= ========= ============= =========
