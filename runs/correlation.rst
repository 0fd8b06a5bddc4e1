Flow against sign-off, run 21
=============================

The flow's slack on sign-off's 10 worst setup endpoints at the slow corner and
10 worst hold endpoints at the fast corner, in each mode. Of 60 endpoints
found in both, 50 lie within 20 ps; the largest difference is 60 ps and the
mean 10.9 ps.

======= ===== ====== ========================================================= ========= ============= =========
Mode    Check Corner Endpoint                                                  Flow (ns) Sign-off (ns) Diff (ps)
======= ===== ====== ========================================================= ========= ============= =========
func    setup slow   u_line_buffer.read_capture_q[404]$_DFF_P_/D               0.488     0.487         +1
func    setup slow   u_line_buffer.read_capture_q[403]$_DFF_P_/D               0.491     0.490         +1
func    setup slow   u_line_buffer.read_capture_q[408]$_DFF_P_/D               0.492     0.491         +1
func    setup slow   u_line_buffer.read_capture_q[400]$_DFF_P_/D               0.498     0.497         +1
func    setup slow   u_line_buffer.read_capture_q[472]$_DFF_P_/D               0.498     0.497         +1
func    setup slow   u_line_buffer.read_capture_q[474]$_DFF_P_/D               0.500     0.499         +1
func    setup slow   u_line_buffer.read_capture_q[77]$_DFF_P_/D                0.501     0.500         +0
func    setup slow   u_line_buffer.read_capture_q[401]$_DFF_P_/D               0.502     0.501         +1
func    setup slow   u_line_buffer.read_capture_q[388]$_DFF_P_/D               0.504     0.503         +1
func    setup slow   u_line_buffer.read_capture_q[406]$_DFF_P_/D               0.504     0.503         +1
func    hold  fast   u_tile_statistics.fifo_memory[13][62]$_DFFE_PP_/SCD       0.116     0.107         +8
func    hold  fast   u_apb_registers.write_data[27]$_DFF_PP0_/SCD              0.106     0.108         -2
func    hold  fast   u_line_buffer.read_capture_q[482]$_DFF_P_/SCD             0.114     0.114         +0
func    hold  fast   u_band[0].u_filter.output_delay[10][0][1]$_DFF_P_/SCD     0.117     0.116         +0
func    hold  fast   u_band[0].u_filter.output_delay[11][0][5]$_DFF_P_/SCD     0.119     0.119         +0
func    hold  fast   u_edge[1].u_lane.row_profile[0][0][11]$_DFF_P_/D          0.119     0.119         -0
func    hold  fast   u_edge[1].u_lane.fit_bit0$_DFF_P_/SCD                     0.119     0.119         -0
func    hold  fast   u_band[0].u_filter.output_delay[17][0][9]$_DFF_P_/SCD     0.120     0.120         +0
func    hold  fast   u_band[2].u_filter.horizontal_group[1][1][22]$_DFF_P_/SCD 0.121     0.120         +0
func    hold  fast   u_apb_registers.enable$_DFF_PP0_/D                        0.119     0.121         -2
shift   setup slow   u_apb_registers.committed[12]$_DFFE_PP0P_/D               6.137     6.137         -0
shift   setup slow   u_apb_registers.committed[32]$_DFFE_PP0P_/D               6.193     6.193         +0
shift   setup slow   u_tile_statistics.base_acknowledge$_DFF_PP0_/D            6.278     6.278         +0
shift   setup slow   u_apb_registers.committed[224]$_DFFE_PP0P_/D              6.311     6.311         -0
shift   setup slow   u_apb_registers.committed[225]$_DFFE_PP0P_/D              6.369     6.369         -0
shift   setup slow   u_apb_registers.committed[223]$_DFFE_PP0P_/D              6.396     6.396         +0
shift   setup slow   u_apb_registers.committed[227]$_DFFE_PP0P_/D              6.410     6.410         +0
shift   setup slow   u_tile_statistics.base_state[0]$_DFFE_PP0P_/D             6.418     6.418         +0
shift   setup slow   u_apb_registers.committed[16]$_DFFE_PP0P_/D               6.419     6.419         +0
shift   setup slow   u_tile_statistics.base_state[2]$_DFFE_PP0P_/D             6.430     6.430         +0
shift   hold  fast   u_tile_statistics.fifo_memory[13][62]$_DFFE_PP_/SCD       0.116     0.107         +8
shift   hold  fast   u_apb_registers.write_data[27]$_DFF_PP0_/SCD              0.106     0.108         -2
shift   hold  fast   u_line_buffer.read_capture_q[482]$_DFF_P_/SCD             0.114     0.114         +0
shift   hold  fast   u_band[0].u_filter.output_delay[10][0][1]$_DFF_P_/SCD     0.117     0.116         +0
shift   hold  fast   u_band[0].u_filter.output_delay[11][0][5]$_DFF_P_/SCD     0.119     0.119         +0
shift   hold  fast   u_edge[1].u_lane.row_profile[0][0][11]$_DFF_P_/D          0.119     0.119         -0
shift   hold  fast   u_edge[1].u_lane.fit_bit0$_DFF_P_/SCD                     0.119     0.119         -0
shift   hold  fast   u_band[0].u_filter.output_delay[17][0][9]$_DFF_P_/SCD     0.120     0.120         +0
shift   hold  fast   u_band[2].u_filter.horizontal_group[1][1][22]$_DFF_P_/SCD 0.121     0.120         +0
shift   hold  fast   u_apb_registers.enable$_DFF_PP0_/D                        0.119     0.121         -2
capture setup slow   u_pixel_input.pair_data_q[18]$_DFF_P_/SCE                 22.248    22.308        -60
capture setup slow   u_pixel_input.pair_data_q[25]$_DFF_P_/SCE                 22.251    22.311        -60
capture setup slow   u_pixel_input.pair_data_q[19]$_DFF_P_/SCE                 22.252    22.311        -60
capture setup slow   u_pixel_input.pair_data_q[21]$_DFF_P_/SCE                 22.252    22.312        -60
capture setup slow   u_pixel_input.pair_data_q[22]$_DFF_P_/SCE                 22.252    22.312        -60
capture setup slow   u_pixel_input.pin_data_q[28]$_DFF_P_/SCE                  22.252    22.312        -60
capture setup slow   u_line_buffer.held_pair_q[22]$_DFF_P_/SCE                 22.387    22.446        -59
capture setup slow   u_pixel_input.pin_data_q[31]$_DFF_P_/SCE                  22.572    22.632        -60
capture setup slow   u_pixel_input.pin_data_q[30]$_DFF_P_/SCE                  22.573    22.632        -60
capture setup slow   u_pixel_input.pair_data_q[24]$_DFF_P_/SCE                 22.573    22.632        -60
capture hold  fast   u_tile_statistics.fifo_memory[11][45]$_DFFE_PP_/SCE       0.064     0.056         +8
capture hold  fast   u_tile_statistics.fifo_memory[13][62]$_DFFE_PP_/SCD       0.116     0.107         +8
capture hold  fast   u_apb_registers.write_data[27]$_DFF_PP0_/SCD              0.106     0.108         -2
capture hold  fast   u_line_buffer.read_capture_q[482]$_DFF_P_/SCD             0.114     0.114         +0
capture hold  fast   u_band[0].u_filter.output_delay[10][0][1]$_DFF_P_/SCD     0.117     0.116         +0
capture hold  fast   u_band[0].u_filter.output_delay[11][0][5]$_DFF_P_/SCD     0.119     0.119         +0
capture hold  fast   u_edge[1].u_lane.row_profile[0][0][11]$_DFF_P_/D          0.119     0.119         -0
capture hold  fast   u_edge[1].u_lane.fit_bit0$_DFF_P_/SCD                     0.119     0.119         -0
capture hold  fast   u_band[0].u_filter.output_delay[17][0][9]$_DFF_P_/SCD     0.120     0.120         +0
capture hold  fast   u_band[2].u_filter.horizontal_group[1][1][22]$_DFF_P_/SCD 0.121     0.120         +0
======= ===== ====== ========================================================= ========= ============= =========
