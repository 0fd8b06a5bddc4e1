Worst paths of revision 2
=========================

func, setup at the slow corner
------------------------------

The 20 worst setup paths of the func mode, one a group of endpoints, are listed below.

====================================== ========================================= ================= ========== =========================================================
Start                                  End                                       Class             Slack (ns) Largest stages (ns)
====================================== ========================================= ================= ========== =========================================================
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[404]$_DFF_P_ SRAM read capture 0.488      RM_IHPSG13_1P_512x64_c2_bm_bist 6.765, sg13g2_buf_1 0.114
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[403]$_DFF_P_ SRAM read capture 0.491      RM_IHPSG13_1P_512x64_c2_bm_bist 6.764, sg13g2_buf_1 0.112
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[408]$_DFF_P_ SRAM read capture 0.492      RM_IHPSG13_1P_512x64_c2_bm_bist 6.765, sg13g2_buf_1 0.121
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[400]$_DFF_P_ SRAM read capture 0.498      RM_IHPSG13_1P_512x64_c2_bm_bist 6.767, sg13g2_buf_1 0.115
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[472]$_DFF_P_ SRAM read capture 0.498      RM_IHPSG13_1P_512x64_c2_bm_bist 6.766, sg13g2_buf_1 0.117
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[474]$_DFF_P_ SRAM read capture 0.500      RM_IHPSG13_1P_512x64_c2_bm_bist 6.764, sg13g2_buf_1 0.113
u_line_buffer.memory[1].u_sram.u_macro u_line_buffer.read_capture_q[77]$_DFF_P_  SRAM read capture 0.501      RM_IHPSG13_1P_512x64_c2_bm_bist 6.767, sg13g2_buf_1 0.119
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[401]$_DFF_P_ SRAM read capture 0.502      RM_IHPSG13_1P_512x64_c2_bm_bist 6.764, sg13g2_buf_1 0.109
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[388]$_DFF_P_ SRAM read capture 0.504      RM_IHPSG13_1P_512x64_c2_bm_bist 6.769, sg13g2_buf_1 0.117
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[406]$_DFF_P_ SRAM read capture 0.504      RM_IHPSG13_1P_512x64_c2_bm_bist 6.766, sg13g2_buf_1 0.112
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[470]$_DFF_P_ SRAM read capture 0.505      RM_IHPSG13_1P_512x64_c2_bm_bist 6.764, sg13g2_buf_1 0.113
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[443]$_DFF_P_ SRAM read capture 0.505      RM_IHPSG13_1P_512x64_c2_bm_bist 6.765, sg13g2_buf_1 0.118
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[468]$_DFF_P_ SRAM read capture 0.505      RM_IHPSG13_1P_512x64_c2_bm_bist 6.765, sg13g2_buf_1 0.113
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[469]$_DFF_P_ SRAM read capture 0.506      RM_IHPSG13_1P_512x64_c2_bm_bist 6.763, sg13g2_buf_1 0.115
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[402]$_DFF_P_ SRAM read capture 0.506      RM_IHPSG13_1P_512x64_c2_bm_bist 6.766, sg13g2_buf_1 0.110
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[407]$_DFF_P_ SRAM read capture 0.507      RM_IHPSG13_1P_512x64_c2_bm_bist 6.764, sg13g2_buf_1 0.112
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[473]$_DFF_P_ SRAM read capture 0.507      RM_IHPSG13_1P_512x64_c2_bm_bist 6.762, sg13g2_buf_1 0.110
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[465]$_DFF_P_ SRAM read capture 0.507      RM_IHPSG13_1P_512x64_c2_bm_bist 6.762, sg13g2_buf_1 0.112
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[471]$_DFF_P_ SRAM read capture 0.507      RM_IHPSG13_1P_512x64_c2_bm_bist 6.763, sg13g2_buf_1 0.112
u_line_buffer.memory[1].u_sram.u_macro u_line_buffer.read_capture_q[102]$_DFF_P_ SRAM read capture 0.508      RM_IHPSG13_1P_512x64_c2_bm_bist 6.765, sg13g2_buf_1 0.117
====================================== ========================================= ================= ========== =========================================================

func, hold at the fast corner
-----------------------------

The 20 worst hold paths of the func mode, one a group of endpoints, are listed below.

================================================ ===================================================== =========== ========== ======================================
Start                                            End                                                   Class       Slack (ns) Largest stages (ns)
================================================ ===================================================== =========== ========== ======================================
scan_in[15]                                      u_apb_registers.write_data[27]$_DFF_PP0_              scan shift  0.106      sg13g2_buf_1 0.059, sg13g2_buf_1 0.048
u_line_buffer.read_capture_q[481]$_DFF_P_        u_line_buffer.read_capture_q[482]$_DFF_P_             scan shift  0.114      sg13g2_sdfrbpq_1 0.132
scan_in[7]                                       u_tile_statistics.fifo_memory[13][62]$_DFFE_PP_       scan shift  0.116      sg13g2_dlygate4sd2_1 0.167
u_pixel_input.pin_sol_q$_DFF_PP0_                u_band[0].u_filter.output_delay[10][0][1]$_DFF_P_     scan shift  0.117      sg13g2_sdfrbpq_1 0.135
u_window.pixels_q[667]$_DFF_P_                   u_edge[1].u_lane.row_profile[0][0][11]$_DFF_P_        other logic 0.119      sg13g2_sdfrbpq_1 0.141
u_pixel_input.pin_sof_q$_DFF_PP0_                u_band[0].u_filter.output_delay[11][0][5]$_DFF_P_     scan shift  0.119      sg13g2_sdfrbpq_1 0.136
u_edge[0].u_lane.rising[8]$_DFF_P_               u_edge[1].u_lane.fit_bit0$_DFF_P_                     scan shift  0.119      sg13g2_sdfrbpq_1 0.134
apb_penable                                      u_apb_registers.enable$_DFF_PP0_                      port        0.119      sg13g2_buf_1 0.067, sg13g2_buf_1 0.052
u_window.win_line_q[2]$_DFFE_PP0P_               u_band[0].u_filter.output_delay[17][0][9]$_DFF_P_     scan shift  0.120      sg13g2_sdfrbpq_1 0.144
u_gradient.truncated[14][3][3]$_DFF_P_           u_band[2].u_filter.horizontal_group[1][1][22]$_DFF_P_ scan shift  0.121      sg13g2_sdfrbpq_1 0.136
u_tile_statistics.fifo_memory[9][8]$_DFFE_PP_    u_tile_statistics.fifo_memory[12][8]$_DFFE_PP_        scan shift  0.121      sg13g2_sdfrbpq_1 0.145
u_band[0].u_filter.digit[0][4][2]$_DFF_PP0_      u_band[0].u_filter.output_delay[9][0][4]$_DFF_P_      scan shift  0.121      sg13g2_sdfrbpq_1 0.139
u_apb_registers.event_pending[4]$_DFF_PP0_       u_band[0].u_filter.output_delay[18][0][2]$_DFF_P_     scan shift  0.121      sg13g2_sdfrbpq_1 0.136
u_edge[1].u_lane.slope_negative[5]$_DFF_P_       u_edge[0].u_lane.ax_before[11]$_DFF_P_                scan shift  0.122      sg13g2_sdfrbpq_1 0.136
apb_paddr[8]                                     u_apb_registers.address[8]$_DFF_PP0_                  port        0.122      sg13g2_dlygate4sd2_1 0.114
u_gradient.truncated[11][3][4]$_DFF_P_           u_band[2].u_filter.horizontal_group[1][1][24]$_DFF_P_ scan shift  0.122      sg13g2_sdfrbpq_1 0.138
apb_pwdata[13]                                   u_apb_registers.write_data[13]$_DFF_PP0_              port        0.122      sg13g2_dlygate4sd2_1 0.115
u_pixel_input.gap_count_q[4]$_DFFE_PP0P_         u_band[0].u_filter.output_delay[13][0][1]$_DFF_P_     scan shift  0.122      sg13g2_sdfrbpq_1 0.136
u_tile_statistics.fifo_memory[15][34]$_DFFE_PP_  u_tile_statistics.fifo_memory[14][55]$_DFFE_PP_       scan shift  0.123      sg13g2_sdfrbpq_1 0.144
u_band[2].u_filter.output_delay[7][1][2]$_DFF_P_ u_gradient.truncated[18][3][5]$_DFF_P_                scan shift  0.123      sg13g2_sdfrbpq_1 0.136
================================================ ===================================================== =========== ========== ======================================

shift, setup at the slow corner
-------------------------------

The 20 worst setup paths of the shift mode, one a group of endpoints, are listed below.

============================================= ============================================== ======================= ========== ============================================
Start                                         End                                            Class                   Slack (ns) Largest stages (ns)
============================================= ============================================== ======================= ========== ============================================
u_apb_registers.commit_payload[12]$_DFFE_PP_  u_apb_registers.committed[12]$_DFFE_PP0P_      configuration handshake 6.137      sg13g2_buf_1 0.536, sg13g2_sdfrbpq_1 0.531
u_apb_registers.commit_payload[32]$_DFFE_PP_  u_apb_registers.committed[32]$_DFFE_PP0P_      configuration handshake 6.193      sg13g2_buf_1 0.574, sg13g2_mux2_1 0.383
u_apb_registers.base_read$_DFFE_PP_           u_tile_statistics.base_acknowledge$_DFF_PP0_   configuration handshake 6.278      sg13g2_sdfrbpq_1 0.457, sg13g2_nor3_1 0.340
u_apb_registers.commit_payload[224]$_DFFE_PP_ u_apb_registers.committed[224]$_DFFE_PP0P_     configuration handshake 6.311      sg13g2_sdfrbpq_1 0.498, sg13g2_buf_1 0.434
u_apb_registers.commit_payload[225]$_DFFE_PP_ u_apb_registers.committed[225]$_DFFE_PP0P_     configuration handshake 6.369      sg13g2_sdfrbpq_1 0.777, sg13g2_mux2_1 0.371
u_apb_registers.commit_payload[223]$_DFFE_PP_ u_apb_registers.committed[223]$_DFFE_PP0P_     configuration handshake 6.396      sg13g2_buf_2 0.422, sg13g2_sdfrbpq_1 0.374
u_apb_registers.commit_payload[227]$_DFFE_PP_ u_apb_registers.committed[227]$_DFFE_PP0P_     configuration handshake 6.410      sg13g2_sdfrbpq_1 0.753, sg13g2_mux2_1 0.361
u_apb_registers.base_read$_DFFE_PP_           u_tile_statistics.base_state[0]$_DFFE_PP0P_    configuration handshake 6.418      sg13g2_sdfrbpq_1 0.457, sg13g2_nor3_1 0.340
u_apb_registers.commit_payload[16]$_DFFE_PP_  u_apb_registers.committed[16]$_DFFE_PP0P_      configuration handshake 6.419      sg13g2_buf_2 0.403, sg13g2_sdfrbpq_1 0.367
u_apb_registers.base_read$_DFFE_PP_           u_tile_statistics.base_state[2]$_DFFE_PP0P_    configuration handshake 6.430      sg13g2_sdfrbpq_1 0.457, sg13g2_nor3_1 0.340
u_apb_registers.commit_payload[10]$_DFFE_PP_  u_apb_registers.committed[10]$_DFFE_PP0P_      configuration handshake 6.434      sg13g2_buf_2 0.404, sg13g2_sdfrbpq_1 0.361
u_apb_registers.commit_payload[31]$_DFFE_PP_  u_apb_registers.committed[31]$_DFFE_PP0P_      configuration handshake 6.444      sg13g2_buf_2 0.395, sg13g2_sdfrbpq_1 0.382
u_apb_registers.commit_payload[237]$_DFFE_PP_ u_apb_registers.committed[237]$_DFFE_PP0P_     configuration handshake 6.451      sg13g2_buf_2 0.395, sg13g2_sdfrbpq_1 0.371
u_apb_registers.commit_payload[24]$_DFFE_PP_  u_apb_registers.committed[24]$_DFFE_PP0P_      configuration handshake 6.461      sg13g2_buf_2 0.380, sg13g2_sdfrbpq_1 0.360
u_apb_registers.commit_payload[13]$_DFFE_PP_  u_apb_registers.committed[13]$_DFFE_PP0P_      configuration handshake 6.475      sg13g2_buf_2 0.381, sg13g2_sdfrbpq_1 0.359
u_apb_registers.commit_payload[233]$_DFFE_PP_ u_apb_registers.committed[233]$_DFFE_PP0P_     configuration handshake 6.487      sg13g2_buf_2 0.371, sg13g2_sdfrbpq_1 0.365
u_apb_registers.commit_payload[27]$_DFFE_PP_  u_apb_registers.committed[27]$_DFFE_PP0P_      configuration handshake 6.518      sg13g2_sdfrbpq_1 0.368, sg13g2_buf_2 0.353
u_apb_registers.base_write_data[18]$_DFFE_PP_ u_tile_statistics.command_data[18]$_DFFE_PP0P_ configuration handshake 6.536      sg13g2_sdfrbpq_1 0.632, sg13g2_a22oi_1 0.258
u_apb_registers.commit_payload[26]$_DFFE_PP_  u_apb_registers.committed[26]$_DFFE_PP0P_      configuration handshake 6.587      sg13g2_sdfrbpq_1 0.366, sg13g2_buf_4 0.304
u_apb_registers.commit_payload[222]$_DFFE_PP_ u_apb_registers.committed[222]$_DFFE_PP0P_     configuration handshake 6.668      sg13g2_sdfrbpq_1 0.542, sg13g2_mux2_1 0.297
============================================= ============================================== ======================= ========== ============================================

shift, hold at the fast corner
------------------------------

The 20 worst hold paths of the shift mode, one a group of endpoints, are listed below.

================================================ ===================================================== =========== ========== ======================================
Start                                            End                                                   Class       Slack (ns) Largest stages (ns)
================================================ ===================================================== =========== ========== ======================================
scan_in[15]                                      u_apb_registers.write_data[27]$_DFF_PP0_              scan shift  0.106      sg13g2_buf_1 0.059, sg13g2_buf_1 0.048
u_line_buffer.read_capture_q[481]$_DFF_P_        u_line_buffer.read_capture_q[482]$_DFF_P_             scan shift  0.114      sg13g2_sdfrbpq_1 0.132
scan_in[7]                                       u_tile_statistics.fifo_memory[13][62]$_DFFE_PP_       scan shift  0.116      sg13g2_dlygate4sd2_1 0.167
u_pixel_input.pin_sol_q$_DFF_PP0_                u_band[0].u_filter.output_delay[10][0][1]$_DFF_P_     scan shift  0.117      sg13g2_sdfrbpq_1 0.135
u_window.pixels_q[667]$_DFF_P_                   u_edge[1].u_lane.row_profile[0][0][11]$_DFF_P_        other logic 0.119      sg13g2_sdfrbpq_1 0.141
u_pixel_input.pin_sof_q$_DFF_PP0_                u_band[0].u_filter.output_delay[11][0][5]$_DFF_P_     scan shift  0.119      sg13g2_sdfrbpq_1 0.136
u_edge[0].u_lane.rising[8]$_DFF_P_               u_edge[1].u_lane.fit_bit0$_DFF_P_                     scan shift  0.119      sg13g2_sdfrbpq_1 0.134
apb_penable                                      u_apb_registers.enable$_DFF_PP0_                      port        0.119      sg13g2_buf_1 0.067, sg13g2_buf_1 0.052
u_window.win_line_q[2]$_DFFE_PP0P_               u_band[0].u_filter.output_delay[17][0][9]$_DFF_P_     scan shift  0.120      sg13g2_sdfrbpq_1 0.144
u_gradient.truncated[14][3][3]$_DFF_P_           u_band[2].u_filter.horizontal_group[1][1][22]$_DFF_P_ scan shift  0.121      sg13g2_sdfrbpq_1 0.136
u_tile_statistics.fifo_memory[9][8]$_DFFE_PP_    u_tile_statistics.fifo_memory[12][8]$_DFFE_PP_        scan shift  0.121      sg13g2_sdfrbpq_1 0.145
u_band[0].u_filter.digit[0][4][2]$_DFF_PP0_      u_band[0].u_filter.output_delay[9][0][4]$_DFF_P_      scan shift  0.121      sg13g2_sdfrbpq_1 0.139
u_apb_registers.event_pending[4]$_DFF_PP0_       u_band[0].u_filter.output_delay[18][0][2]$_DFF_P_     scan shift  0.121      sg13g2_sdfrbpq_1 0.136
u_edge[1].u_lane.slope_negative[5]$_DFF_P_       u_edge[0].u_lane.ax_before[11]$_DFF_P_                scan shift  0.122      sg13g2_sdfrbpq_1 0.136
apb_paddr[8]                                     u_apb_registers.address[8]$_DFF_PP0_                  port        0.122      sg13g2_dlygate4sd2_1 0.114
u_gradient.truncated[11][3][4]$_DFF_P_           u_band[2].u_filter.horizontal_group[1][1][24]$_DFF_P_ scan shift  0.122      sg13g2_sdfrbpq_1 0.138
apb_pwdata[13]                                   u_apb_registers.write_data[13]$_DFF_PP0_              port        0.122      sg13g2_dlygate4sd2_1 0.115
u_pixel_input.gap_count_q[4]$_DFFE_PP0P_         u_band[0].u_filter.output_delay[13][0][1]$_DFF_P_     scan shift  0.122      sg13g2_sdfrbpq_1 0.136
u_tile_statistics.fifo_memory[15][34]$_DFFE_PP_  u_tile_statistics.fifo_memory[14][55]$_DFFE_PP_       scan shift  0.123      sg13g2_sdfrbpq_1 0.144
u_band[2].u_filter.output_delay[7][1][2]$_DFF_P_ u_gradient.truncated[18][3][5]$_DFF_P_                scan shift  0.123      sg13g2_sdfrbpq_1 0.136
================================================ ===================================================== =========== ========== ======================================

capture, setup at the slow corner
---------------------------------

The 20 worst setup paths of the capture mode, one a group of endpoints, are listed below.

======= ===================================== ================== ========== ======================================
Start   End                                   Class              Slack (ns) Largest stages (ns)
======= ===================================== ================== ========== ======================================
scan_en u_pixel_input.pair_data_q[18]$_DFF_P_ port, repair chain 22.248     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pair_data_q[25]$_DFF_P_ port, repair chain 22.251     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pair_data_q[19]$_DFF_P_ port, repair chain 22.252     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pair_data_q[21]$_DFF_P_ port, repair chain 22.252     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pair_data_q[22]$_DFF_P_ port, repair chain 22.252     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pin_data_q[28]$_DFF_P_  port, repair chain 22.252     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_line_buffer.held_pair_q[22]$_DFF_P_ port, repair chain 22.386     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pin_data_q[31]$_DFF_P_  port, repair chain 22.572     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pin_data_q[30]$_DFF_P_  port, repair chain 22.573     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pair_data_q[24]$_DFF_P_ port, repair chain 22.573     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pair_data_q[28]$_DFF_P_ port, repair chain 22.574     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pair_data_q[30]$_DFF_P_ port, repair chain 22.574     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_pixel_input.pin_data_q[24]$_DFF_P_  port, repair chain 22.576     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_window.pixels_q[700]$_DFF_P_        port, repair chain 22.598     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_window.pixels_q[701]$_DFF_P_        port, repair chain 22.598     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_window.pixels_q[860]$_DFF_P_        port, repair chain 22.603     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_window.pixels_q[892]$_DFF_P_        port, repair chain 22.603     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_window.pixels_q[861]$_DFF_P_        port, repair chain 22.604     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_window.pixels_q[893]$_DFF_P_        port, repair chain 22.604     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
scan_en u_window.pixels_q[876]$_DFF_P_        port, repair chain 22.604     sg13g2_buf_2 0.695, sg13g2_buf_2 0.651
======= ===================================== ================== ========== ======================================

capture, hold at the fast corner
--------------------------------

The 20 worst hold paths of the capture mode, one a group of endpoints, are listed below.

============================================= ===================================================== =========== ========== ======================================
Start                                         End                                                   Class       Slack (ns) Largest stages (ns)
============================================= ===================================================== =========== ========== ======================================
scan_en                                       u_tile_statistics.fifo_memory[11][45]$_DFFE_PP_       port        0.064      sg13g2_buf_4 0.042, sg13g2_inv_1 0.034
presetn                                       u_apb_reset.sync_last_q$_DFF_PN0_                     port        0.093      sg13g2_buf_4 0.066, sg13g2_buf_1 0.040
presetn                                       u_apb_reset.sync_first_q$_DFF_PN0_                    port        0.094      sg13g2_buf_4 0.066, sg13g2_buf_1 0.040
scan_in[15]                                   u_apb_registers.write_data[27]$_DFF_PP0_              scan shift  0.106      sg13g2_buf_1 0.059, sg13g2_buf_1 0.048
u_line_buffer.read_capture_q[481]$_DFF_P_     u_line_buffer.read_capture_q[482]$_DFF_P_             scan shift  0.114      sg13g2_sdfrbpq_1 0.132
scan_in[7]                                    u_tile_statistics.fifo_memory[13][62]$_DFFE_PP_       scan shift  0.116      sg13g2_dlygate4sd2_1 0.167
u_pixel_input.pin_sol_q$_DFF_PP0_             u_band[0].u_filter.output_delay[10][0][1]$_DFF_P_     scan shift  0.117      sg13g2_sdfrbpq_1 0.135
u_window.pixels_q[667]$_DFF_P_                u_edge[1].u_lane.row_profile[0][0][11]$_DFF_P_        other logic 0.119      sg13g2_sdfrbpq_1 0.141
u_pixel_input.pin_sof_q$_DFF_PP0_             u_band[0].u_filter.output_delay[11][0][5]$_DFF_P_     scan shift  0.119      sg13g2_sdfrbpq_1 0.136
u_edge[0].u_lane.rising[8]$_DFF_P_            u_edge[1].u_lane.fit_bit0$_DFF_P_                     scan shift  0.119      sg13g2_sdfrbpq_1 0.134
apb_penable                                   u_apb_registers.enable$_DFF_PP0_                      port        0.119      sg13g2_buf_1 0.067, sg13g2_buf_1 0.052
u_window.win_line_q[2]$_DFFE_PP0P_            u_band[0].u_filter.output_delay[17][0][9]$_DFF_P_     scan shift  0.120      sg13g2_sdfrbpq_1 0.144
u_gradient.truncated[14][3][3]$_DFF_P_        u_band[2].u_filter.horizontal_group[1][1][22]$_DFF_P_ scan shift  0.121      sg13g2_sdfrbpq_1 0.136
u_tile_statistics.fifo_memory[9][8]$_DFFE_PP_ u_tile_statistics.fifo_memory[12][8]$_DFFE_PP_        scan shift  0.121      sg13g2_sdfrbpq_1 0.145
u_band[0].u_filter.digit[0][4][2]$_DFF_PP0_   u_band[0].u_filter.output_delay[9][0][4]$_DFF_P_      scan shift  0.121      sg13g2_sdfrbpq_1 0.139
u_apb_registers.event_pending[4]$_DFF_PP0_    u_band[0].u_filter.output_delay[18][0][2]$_DFF_P_     scan shift  0.121      sg13g2_sdfrbpq_1 0.136
u_edge[1].u_lane.slope_negative[5]$_DFF_P_    u_edge[0].u_lane.ax_before[11]$_DFF_P_                scan shift  0.122      sg13g2_sdfrbpq_1 0.136
apb_paddr[8]                                  u_apb_registers.address[8]$_DFF_PP0_                  port        0.122      sg13g2_dlygate4sd2_1 0.114
u_gradient.truncated[11][3][4]$_DFF_P_        u_band[2].u_filter.horizontal_group[1][1][24]$_DFF_P_ scan shift  0.122      sg13g2_sdfrbpq_1 0.138
apb_pwdata[13]                                u_apb_registers.write_data[13]$_DFF_PP0_              port        0.122      sg13g2_dlygate4sd2_1 0.115
============================================= ===================================================== =========== ========== ======================================
