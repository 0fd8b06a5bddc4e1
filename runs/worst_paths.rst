Worst paths of the final layout
===============================

func, setup at the slow corner
------------------------------

The 20 worst setup paths of the func mode, one a group of endpoints, are listed below.

=========================================== ===================================================== ==================================== ========== =========================================================
Start                                       End                                                   Class                                Slack (ns) Largest stages (ns)
=========================================== ===================================================== ==================================== ========== =========================================================
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[198]$_DFF_P_             SRAM read capture                    0.444      RM_IHPSG13_1P_512x64_c2_bm_bist 6.768, sg13g2_buf_1 0.120
u_band[0].u_filter.digit[3][1][0]$_DFF_PP0_ u_band[0].u_filter.horizontal_group[1][1][26]$_DFF_P_ band filter arithmetic, repair chain 0.444      sg13g2_sdfrbpq_2 0.484, sg13g2_xor2_1 0.288
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[246]$_DFF_P_             SRAM read capture                    0.448      RM_IHPSG13_1P_512x64_c2_bm_bist 6.766, sg13g2_buf_1 0.120
u_band[0].u_filter.digit[3][1][0]$_DFF_PP0_ u_band[0].u_filter.horizontal_group[1][1][27]$_DFF_P_ band filter arithmetic, repair chain 0.448      sg13g2_sdfrbpq_2 0.484, sg13g2_xor2_1 0.288
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[229]$_DFF_P_             SRAM read capture                    0.449      RM_IHPSG13_1P_512x64_c2_bm_bist 6.766, sg13g2_buf_1 0.119
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[224]$_DFF_P_             SRAM read capture                    0.449      RM_IHPSG13_1P_512x64_c2_bm_bist 6.768, sg13g2_buf_1 0.118
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[241]$_DFF_P_             SRAM read capture                    0.450      RM_IHPSG13_1P_512x64_c2_bm_bist 6.764, sg13g2_buf_1 0.119
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[248]$_DFF_P_             SRAM read capture                    0.451      RM_IHPSG13_1P_512x64_c2_bm_bist 6.765, sg13g2_buf_1 0.116
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[197]$_DFF_P_             SRAM read capture                    0.451      RM_IHPSG13_1P_512x64_c2_bm_bist 6.768, sg13g2_buf_1 0.115
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[211]$_DFF_P_             SRAM read capture                    0.452      RM_IHPSG13_1P_512x64_c2_bm_bist 6.767, sg13g2_buf_1 0.123
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[226]$_DFF_P_             SRAM read capture                    0.452      RM_IHPSG13_1P_512x64_c2_bm_bist 6.767, sg13g2_buf_1 0.117
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[192]$_DFF_P_             SRAM read capture                    0.452      RM_IHPSG13_1P_512x64_c2_bm_bist 6.766, sg13g2_buf_1 0.116
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[251]$_DFF_P_             SRAM read capture                    0.452      RM_IHPSG13_1P_512x64_c2_bm_bist 6.766, sg13g2_buf_1 0.114
u_line_buffer.memory[6].u_sram.u_macro      u_line_buffer.read_capture_q[433]$_DFF_P_             SRAM read capture                    0.452      RM_IHPSG13_1P_512x64_c2_bm_bist 6.765, sg13g2_buf_1 0.107
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[196]$_DFF_P_             SRAM read capture                    0.453      RM_IHPSG13_1P_512x64_c2_bm_bist 6.766, sg13g2_buf_1 0.115
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[227]$_DFF_P_             SRAM read capture                    0.453      RM_IHPSG13_1P_512x64_c2_bm_bist 6.768, sg13g2_buf_1 0.115
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[249]$_DFF_P_             SRAM read capture                    0.453      RM_IHPSG13_1P_512x64_c2_bm_bist 6.767, sg13g2_buf_1 0.113
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[240]$_DFF_P_             SRAM read capture                    0.454      RM_IHPSG13_1P_512x64_c2_bm_bist 6.768, sg13g2_buf_1 0.114
u_line_buffer.memory[3].u_sram.u_macro      u_line_buffer.read_capture_q[242]$_DFF_P_             SRAM read capture                    0.455      RM_IHPSG13_1P_512x64_c2_bm_bist 6.767, sg13g2_buf_1 0.114
u_band[0].u_filter.digit[3][1][0]$_DFF_PP0_ u_band[0].u_filter.horizontal_group[1][1][25]$_DFF_P_ band filter arithmetic, repair chain 0.456      sg13g2_sdfrbpq_2 0.484, sg13g2_xor2_1 0.288
=========================================== ===================================================== ==================================== ========== =========================================================

func, hold at the fast corner
-----------------------------

The 20 worst hold paths of the func mode, one a group of endpoints, are listed below.

============================================================== ================================================ ===================== ========== ======================
Start                                                          End                                              Class                 Slack (ns) Largest stages (ns)
============================================================== ================================================ ===================== ========== ======================
u_pixel_input.pair_data_q[31]$_DFF_P_                          u_window.pixels_q[1425]$_DFF_P_                  scan shift            0.091      sg13g2_sdfrbpq_1 0.173
u_pixel_input.pair_data_q[10]$_DFF_P_                          u_window.pixels_q[1418]$_DFF_P_                  pixel input to window 0.107      sg13g2_sdfrbpq_1 0.195
u_tile_statistics.rec_data[38]$_DFFE_PP0P_                     u_tile_accumulator.buffer[152]$_DFFE_PP_         scan shift            0.111      sg13g2_sdfrbpq_1 0.141
u_edge[1].u_lane.rise_reverse[8][12]$_DFF_P_                   u_edge[1].u_lane.half_scaled[6][2][10]$_DFF_P_   scan shift            0.113      sg13g2_sdfrbpq_1 0.151
u_edge[1].u_lane.result[15][3]$_DFF_P_                         u_edge[1].u_lane.divisor[6][2]$_DFF_P_           scan shift            0.113      sg13g2_sdfrbpq_1 0.143
u_edge[1].u_lane.row_profile[0][1][8]$_DFF_P_                  u_edge[1].u_lane.row_profile[2][3][6]$_DFF_P_    scan shift            0.113      sg13g2_sdfrbpq_1 0.140
u_edge[0].u_lane.level90[7][12]$_DFF_P_                        u_edge[0].u_lane.level90[8][12]$_DFF_P_          other logic           0.114      sg13g2_sdfrbpq_1 0.138
u_tile_statistics.fifo_memory[7][42]$_DFF_P_                   u_tile_statistics.fifo_memory[15][42]$_DFF_P_    scan shift            0.115      sg13g2_sdfrbpq_1 0.132
u_tile_statistics.fifo_memory[11][57]$_DFF_P_                  u_tile_statistics.next_data[2]$_DFF_PP0_         scan shift            0.115      sg13g2_sdfrbpq_1 0.139
u_edge[0].u_lane.result[15][3]$_DFF_P_                         u_edge[0].u_lane.rising[9]$_DFF_P_               scan shift            0.115      sg13g2_sdfrbpq_1 0.143
u_edge[0].u_lane.result[15][6]$_DFF_P_                         u_edge[0].u_lane.fit_bit2[9]$_DFF_P_             scan shift            0.116      sg13g2_sdfrbpq_1 0.148
u_tile_statistics.fifo_memory[19][9]$_DFF_P_                   u_tile_statistics.fifo_memory[21][9]$_DFF_P_     scan shift            0.116      sg13g2_sdfrbpq_1 0.136
u_apb_registers.g_event[0].u_request_sync.sync_chain_q$_DFF_P_ u_apb_registers.commit_payload[71]$_DFF_P_       scan shift            0.116      sg13g2_sdfrbpq_1 0.138
u_edge[1].u_lane.row_profile[0][1][8]$_DFF_P_                  u_edge[1].u_lane.row_profile[1][1][8]$_DFF_P_    other logic           0.116      sg13g2_sdfrbpq_1 0.140
u_edge[1].u_lane.row_profile[1][6][7]$_DFF_P_                  u_edge[1].u_lane.column_profile[2][3][4]$_DFF_P_ scan shift            0.116      sg13g2_sdfrbpq_1 0.141
u_tile_statistics.fifo_memory[1][52]$_DFF_P_                   u_tile_statistics.fifo_memory[3][52]$_DFF_P_     scan shift            0.116      sg13g2_sdfrbpq_1 0.131
u_edge[1].u_lane.row_profile[2][2][7]$_DFF_P_                  u_edge[1].u_lane.row_profile[0][4][4]$_DFF_P_    scan shift            0.116      sg13g2_sdfrbpq_1 0.143
u_edge[1].u_lane.row_profile[0][3][5]$_DFF_P_                  u_edge[1].u_lane.column_profile[0][4][4]$_DFF_P_ scan shift            0.117      sg13g2_sdfrbpq_1 0.142
u_tile_statistics.fifo_memory[20][29]$_DFF_P_                  u_tile_statistics.fifo_memory[21][29]$_DFF_P_    scan shift            0.117      sg13g2_sdfrbpq_1 0.136
u_tile_statistics.fifo_memory[22][47]$_DFF_P_                  u_tile_statistics.fifo_memory[21][59]$_DFF_P_    scan shift            0.117      sg13g2_sdfrbpq_1 0.139
============================================================== ================================================ ===================== ========== ======================

shift, setup at the slow corner
-------------------------------

The 20 worst setup paths of the shift mode, one a group of endpoints, are listed below.

=========================================== ============================================ ======================= ========== ============================================
Start                                       End                                          Class                   Slack (ns) Largest stages (ns)
=========================================== ============================================ ======================= ========== ============================================
u_apb_registers.commit_payload[154]$_DFF_P_ u_apb_registers.committed[154]$_DFF_PP0_     configuration handshake 6.097      sg13g2_sdfrbpq_1 0.663, sg13g2_buf_1 0.594
u_apb_registers.commit_payload[155]$_DFF_P_ u_apb_registers.committed[155]$_DFF_PP0_     configuration handshake 6.255      sg13g2_buf_1 0.561, sg13g2_sdfrbpq_1 0.527
u_apb_registers.commit_payload[19]$_DFF_P_  u_apb_registers.committed[19]$_DFF_PP1_      configuration handshake 6.338      sg13g2_sdfrbpq_1 0.570, sg13g2_inv_2 0.458
u_apb_registers.base_read$_DFF_P_           u_tile_statistics.base_state[2]$_DFFE_PP0P_  configuration handshake 6.365      sg13g2_sdfrbpq_1 0.419, sg13g2_a21o_1 0.213
u_apb_registers.commit_payload[132]$_DFF_P_ u_apb_registers.committed[132]$_DFF_PP0_     configuration handshake 6.399      sg13g2_sdfrbpq_1 0.488, sg13g2_buf_1 0.483
u_apb_registers.commit_payload[22]$_DFF_P_  u_apb_registers.committed[22]$_DFF_PP0_      configuration handshake 6.493      sg13g2_sdfrbpq_1 0.447, sg13g2_buf_2 0.437
u_apb_registers.base_read$_DFF_P_           u_tile_statistics.base_state[0]$_DFFE_PP0P_  configuration handshake 6.531      sg13g2_sdfrbpq_1 0.418, sg13g2_a21o_1 0.205
u_apb_registers.base_read$_DFF_P_           u_tile_statistics.base_acknowledge$_DFF_PP0_ configuration handshake 6.539      sg13g2_sdfrbpq_1 0.419, sg13g2_nand3_1 0.202
u_apb_registers.commit_payload[133]$_DFF_P_ u_apb_registers.committed[133]$_DFF_PP0_     configuration handshake 6.545      sg13g2_sdfrbpq_1 0.481, sg13g2_buf_2 0.394
u_apb_registers.commit_payload[126]$_DFF_P_ u_apb_registers.committed[126]$_DFF_PP0_     configuration handshake 6.677      sg13g2_buf_2 0.364, sg13g2_sdfrbpq_1 0.336
u_apb_registers.commit_payload[235]$_DFF_P_ u_apb_registers.committed[235]$_DFF_PP0_     configuration handshake 6.690      sg13g2_sdfrbpq_1 0.660
u_apb_registers.commit_payload[221]$_DFF_P_ u_apb_registers.committed[221]$_DFF_PP0_     configuration handshake 6.825      sg13g2_sdfrbpq_1 0.578
u_apb_registers.commit_payload[24]$_DFF_P_  u_apb_registers.committed[24]$_DFF_PP0_      configuration handshake 6.886      sg13g2_sdfrbpq_1 0.540
u_apb_registers.commit_payload[201]$_DFF_P_ u_apb_registers.committed[201]$_DFF_PP0_     configuration handshake 6.886      sg13g2_sdfrbpq_1 0.537
u_apb_registers.commit_payload[203]$_DFF_P_ u_apb_registers.committed[203]$_DFF_PP0_     configuration handshake 6.919      sg13g2_sdfrbpq_1 0.516
u_apb_registers.commit_payload[199]$_DFF_P_ u_apb_registers.committed[199]$_DFF_PP0_     configuration handshake 6.934      sg13g2_sdfrbpq_1 0.503
u_apb_registers.commit_payload[136]$_DFF_P_ u_apb_registers.committed[136]$_DFF_PP0_     configuration handshake 6.935      sg13g2_sdfrbpq_1 0.503
u_apb_registers.commit_payload[52]$_DFF_P_  u_apb_registers.committed[52]$_DFF_PP1_      configuration handshake 6.941      sg13g2_sdfrbpq_1 0.441, sg13g2_inv_1 0.121
u_apb_registers.commit_payload[58]$_DFF_P_  u_apb_registers.committed[58]$_DFF_PP1_      configuration handshake 6.948      sg13g2_sdfrbpq_1 0.430, sg13g2_inv_1 0.124
u_apb_registers.commit_payload[200]$_DFF_P_ u_apb_registers.committed[200]$_DFF_PP0_     configuration handshake 6.956      sg13g2_sdfrbpq_1 0.493
=========================================== ============================================ ======================= ========== ============================================

shift, hold at the fast corner
------------------------------

The 20 worst hold paths of the shift mode, one a group of endpoints, are listed below.

============================================================== ================================================ ===================== ========== ======================
Start                                                          End                                              Class                 Slack (ns) Largest stages (ns)
============================================================== ================================================ ===================== ========== ======================
u_pixel_input.pair_data_q[31]$_DFF_P_                          u_window.pixels_q[1425]$_DFF_P_                  scan shift            0.091      sg13g2_sdfrbpq_1 0.173
u_pixel_input.pair_data_q[10]$_DFF_P_                          u_window.pixels_q[1418]$_DFF_P_                  pixel input to window 0.107      sg13g2_sdfrbpq_1 0.195
u_tile_statistics.rec_data[38]$_DFFE_PP0P_                     u_tile_accumulator.buffer[152]$_DFFE_PP_         scan shift            0.111      sg13g2_sdfrbpq_1 0.141
u_edge[1].u_lane.rise_reverse[8][12]$_DFF_P_                   u_edge[1].u_lane.half_scaled[6][2][10]$_DFF_P_   scan shift            0.113      sg13g2_sdfrbpq_1 0.151
u_edge[1].u_lane.result[15][3]$_DFF_P_                         u_edge[1].u_lane.divisor[6][2]$_DFF_P_           scan shift            0.113      sg13g2_sdfrbpq_1 0.143
u_edge[1].u_lane.row_profile[0][1][8]$_DFF_P_                  u_edge[1].u_lane.row_profile[2][3][6]$_DFF_P_    scan shift            0.113      sg13g2_sdfrbpq_1 0.140
u_edge[0].u_lane.level90[7][12]$_DFF_P_                        u_edge[0].u_lane.level90[8][12]$_DFF_P_          other logic           0.114      sg13g2_sdfrbpq_1 0.138
u_tile_statistics.fifo_memory[7][42]$_DFF_P_                   u_tile_statistics.fifo_memory[15][42]$_DFF_P_    scan shift            0.115      sg13g2_sdfrbpq_1 0.132
u_tile_statistics.fifo_memory[11][57]$_DFF_P_                  u_tile_statistics.next_data[2]$_DFF_PP0_         scan shift            0.115      sg13g2_sdfrbpq_1 0.139
u_edge[0].u_lane.result[15][3]$_DFF_P_                         u_edge[0].u_lane.rising[9]$_DFF_P_               scan shift            0.115      sg13g2_sdfrbpq_1 0.143
u_edge[0].u_lane.result[15][6]$_DFF_P_                         u_edge[0].u_lane.fit_bit2[9]$_DFF_P_             scan shift            0.116      sg13g2_sdfrbpq_1 0.148
u_tile_statistics.fifo_memory[19][9]$_DFF_P_                   u_tile_statistics.fifo_memory[21][9]$_DFF_P_     scan shift            0.116      sg13g2_sdfrbpq_1 0.136
u_apb_registers.g_event[0].u_request_sync.sync_chain_q$_DFF_P_ u_apb_registers.commit_payload[71]$_DFF_P_       scan shift            0.116      sg13g2_sdfrbpq_1 0.138
u_edge[1].u_lane.row_profile[0][1][8]$_DFF_P_                  u_edge[1].u_lane.row_profile[1][1][8]$_DFF_P_    other logic           0.116      sg13g2_sdfrbpq_1 0.140
u_edge[1].u_lane.row_profile[1][6][7]$_DFF_P_                  u_edge[1].u_lane.column_profile[2][3][4]$_DFF_P_ scan shift            0.116      sg13g2_sdfrbpq_1 0.141
u_tile_statistics.fifo_memory[1][52]$_DFF_P_                   u_tile_statistics.fifo_memory[3][52]$_DFF_P_     scan shift            0.116      sg13g2_sdfrbpq_1 0.131
u_edge[1].u_lane.row_profile[2][2][7]$_DFF_P_                  u_edge[1].u_lane.row_profile[0][4][4]$_DFF_P_    scan shift            0.116      sg13g2_sdfrbpq_1 0.143
u_edge[1].u_lane.row_profile[0][3][5]$_DFF_P_                  u_edge[1].u_lane.column_profile[0][4][4]$_DFF_P_ scan shift            0.117      sg13g2_sdfrbpq_1 0.142
u_tile_statistics.fifo_memory[20][29]$_DFF_P_                  u_tile_statistics.fifo_memory[21][29]$_DFF_P_    scan shift            0.117      sg13g2_sdfrbpq_1 0.136
u_tile_statistics.fifo_memory[22][47]$_DFF_P_                  u_tile_statistics.fifo_memory[21][59]$_DFF_P_    scan shift            0.117      sg13g2_sdfrbpq_1 0.139
============================================================== ================================================ ===================== ========== ======================

capture, setup at the slow corner
---------------------------------

The 20 worst setup paths of the capture mode, one a group of endpoints, are listed below.

======= ================================================= ================== ========== ======================================
Start   End                                               Class              Slack (ns) Largest stages (ns)
======= ================================================= ================== ========== ======================================
scan_en u_line_buffer.u_clock_gate.u_cell                 port, repair chain 9.310      sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_line_buffer.memory[4].u_capture_gate.u_cell     port, repair chain 9.806      sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_line_buffer.memory[5].u_capture_gate.u_cell     port, repair chain 9.828      sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1364]$_DFF_P_                   port, repair chain 10.409     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1428]$_DFF_P_                   port, repair chain 10.409     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1394]$_DFF_P_                   port, repair chain 10.410     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1396]$_DFF_P_                   port, repair chain 10.410     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1426]$_DFF_P_                   port, repair chain 10.411     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_edge[1].u_lane.column_profile[0][8][9]$_DFF_P_  port, repair chain 10.582     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1369]$_DFF_P_                   port, repair chain 10.642     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1401]$_DFF_P_                   port, repair chain 10.642     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_edge[1].u_lane.column_profile[0][8][11]$_DFF_P_ port, repair chain 10.730     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1433]$_DFF_P_                   port, repair chain 10.740     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_line_buffer.read_pending_q[5]$_DFF_P_           port, repair chain 10.794     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_line_buffer.read_pending_q[4]$_DFF_P_           port, repair chain 10.794     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1435]$_DFF_P_                   port, repair chain 10.807     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1371]$_DFF_P_                   port, repair chain 10.807     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_window.pixels_q[1403]$_DFF_P_                   port, repair chain 10.807     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_line_buffer.read_capture_q[189]$_DFF_P_         port, repair chain 11.434     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
scan_en u_line_buffer.read_capture_q[188]$_DFF_P_         port, repair chain 11.434     sg13g2_buf_1 1.447, sg13g2_buf_1 1.437
======= ================================================= ================== ========== ======================================

capture, hold at the fast corner
--------------------------------

The 20 worst hold paths of the capture mode, one a group of endpoints, are listed below.

============================================================== ================================================ ===================== ========== ======================
Start                                                          End                                              Class                 Slack (ns) Largest stages (ns)
============================================================== ================================================ ===================== ========== ======================
u_pixel_input.pair_data_q[31]$_DFF_P_                          u_window.pixels_q[1425]$_DFF_P_                  scan shift            0.091      sg13g2_sdfrbpq_1 0.173
u_pixel_input.pair_data_q[10]$_DFF_P_                          u_window.pixels_q[1418]$_DFF_P_                  pixel input to window 0.107      sg13g2_sdfrbpq_1 0.195
u_tile_statistics.rec_data[38]$_DFFE_PP0P_                     u_tile_accumulator.buffer[152]$_DFFE_PP_         scan shift            0.111      sg13g2_sdfrbpq_1 0.141
u_edge[1].u_lane.rise_reverse[8][12]$_DFF_P_                   u_edge[1].u_lane.half_scaled[6][2][10]$_DFF_P_   scan shift            0.113      sg13g2_sdfrbpq_1 0.151
u_edge[1].u_lane.result[15][3]$_DFF_P_                         u_edge[1].u_lane.divisor[6][2]$_DFF_P_           scan shift            0.113      sg13g2_sdfrbpq_1 0.143
u_edge[1].u_lane.row_profile[0][1][8]$_DFF_P_                  u_edge[1].u_lane.row_profile[2][3][6]$_DFF_P_    scan shift            0.113      sg13g2_sdfrbpq_1 0.140
u_edge[0].u_lane.level90[7][12]$_DFF_P_                        u_edge[0].u_lane.level90[8][12]$_DFF_P_          other logic           0.114      sg13g2_sdfrbpq_1 0.138
u_tile_statistics.fifo_memory[7][42]$_DFF_P_                   u_tile_statistics.fifo_memory[15][42]$_DFF_P_    scan shift            0.115      sg13g2_sdfrbpq_1 0.132
u_tile_statistics.fifo_memory[11][57]$_DFF_P_                  u_tile_statistics.next_data[2]$_DFF_PP0_         scan shift            0.115      sg13g2_sdfrbpq_1 0.139
u_edge[0].u_lane.result[15][3]$_DFF_P_                         u_edge[0].u_lane.rising[9]$_DFF_P_               scan shift            0.115      sg13g2_sdfrbpq_1 0.143
u_edge[0].u_lane.result[15][6]$_DFF_P_                         u_edge[0].u_lane.fit_bit2[9]$_DFF_P_             scan shift            0.116      sg13g2_sdfrbpq_1 0.148
u_tile_statistics.fifo_memory[19][9]$_DFF_P_                   u_tile_statistics.fifo_memory[21][9]$_DFF_P_     scan shift            0.116      sg13g2_sdfrbpq_1 0.136
u_apb_registers.g_event[0].u_request_sync.sync_chain_q$_DFF_P_ u_apb_registers.commit_payload[71]$_DFF_P_       scan shift            0.116      sg13g2_sdfrbpq_1 0.138
u_edge[1].u_lane.row_profile[0][1][8]$_DFF_P_                  u_edge[1].u_lane.row_profile[1][1][8]$_DFF_P_    other logic           0.116      sg13g2_sdfrbpq_1 0.140
u_edge[1].u_lane.row_profile[1][6][7]$_DFF_P_                  u_edge[1].u_lane.column_profile[2][3][4]$_DFF_P_ scan shift            0.116      sg13g2_sdfrbpq_1 0.141
u_tile_statistics.fifo_memory[1][52]$_DFF_P_                   u_tile_statistics.fifo_memory[3][52]$_DFF_P_     scan shift            0.116      sg13g2_sdfrbpq_1 0.131
u_edge[1].u_lane.row_profile[2][2][7]$_DFF_P_                  u_edge[1].u_lane.row_profile[0][4][4]$_DFF_P_    scan shift            0.116      sg13g2_sdfrbpq_1 0.143
u_edge[1].u_lane.row_profile[0][3][5]$_DFF_P_                  u_edge[1].u_lane.column_profile[0][4][4]$_DFF_P_ scan shift            0.117      sg13g2_sdfrbpq_1 0.142
u_tile_statistics.fifo_memory[20][29]$_DFF_P_                  u_tile_statistics.fifo_memory[21][29]$_DFF_P_    scan shift            0.117      sg13g2_sdfrbpq_1 0.136
u_tile_statistics.fifo_memory[22][47]$_DFF_P_                  u_tile_statistics.fifo_memory[21][59]$_DFF_P_    scan shift            0.117      sg13g2_sdfrbpq_1 0.139
============================================================== ================================================ ===================== ========== ======================

Clock-gating checks
-------------------

The setup and hold of every clock gate's enable, the worst over the func,
shift and capture modes at both corners, are listed below (``make
check-gates`` on run 25). A gate sits earlier in the tree than its
flip-flops, so its enable has less time than their data. No gate misses.

====================================================== ========== ========= ========== ========== =============================================
Clock gate                                             Setup (ns) Setup at  Hold (ns)  Hold at    Enable from (setup)
====================================================== ========== ========= ========== ========== =============================================
u_tile_statistics.u_next_gate.u_cell                   +0.824     func slow +0.763     func fast  rec_ready
u_tile_statistics.u_read_data_gate.u_cell              +1.538     func slow +0.510     func fast  u_core_reset.sync_last_q$_DFF_P_/Q
u_apb_registers.u_applied_gate.u_cell                  +1.706     func slow +1.302     func fast  u_core_reset.sync_last_q$_DFF_P_/Q
u_tile_statistics.u_command_gate.u_cell                +1.779     func slow +0.506     shift fast u_core_reset.sync_last_q$_DFF_P_/Q
u_apb_registers.u_committed_gate.u_cell                +2.077     func slow +0.599     shift fast u_core_reset.sync_last_q$_DFF_P_/Q
u_tile_statistics.g_fifo_entry[15].u_entry_gate.u_cell +2.309     func slow +0.524     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[31].u_entry_gate.u_cell +2.584     func slow +0.534     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[7].u_entry_gate.u_cell  +2.714     func slow +0.585     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[2].u_entry_gate.u_cell  +2.728     func slow +0.657     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[13].u_entry_gate.u_cell +2.741     func slow +0.541     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[3].u_entry_gate.u_cell  +2.742     func slow +0.577     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[6].u_entry_gate.u_cell  +2.764     func slow +0.661     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[0].u_entry_gate.u_cell  +2.789     func slow +0.619     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[11].u_entry_gate.u_cell +2.817     func slow +0.583     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[9].u_entry_gate.u_cell  +2.829     func slow +0.615     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[4].u_entry_gate.u_cell  +2.835     func slow +0.589     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[1].u_entry_gate.u_cell  +2.847     func slow +0.614     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[12].u_entry_gate.u_cell +2.908     func slow +0.594     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[5].u_entry_gate.u_cell  +2.917     func slow +0.579     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[28].u_entry_gate.u_cell +3.004     func slow +0.558     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[8].u_entry_gate.u_cell  +3.022     func slow +0.549     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[14].u_entry_gate.u_cell +3.023     func slow +0.564     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[24].u_entry_gate.u_cell +3.058     func slow +0.642     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[10].u_entry_gate.u_cell +3.064     func slow +0.558     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_window.u_clock_gate.u_cell                           +3.064     func slow +1.338     shift fast u_pixel_input.adv_copy_q[1]$_DFF_PP0_/Q
u_tile_statistics.g_fifo_entry[22].u_entry_gate.u_cell +3.084     func slow +0.656     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[25].u_entry_gate.u_cell +3.095     func slow +0.624     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[16].u_entry_gate.u_cell +3.112     func slow +0.605     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[29].u_entry_gate.u_cell +3.117     func slow +0.618     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[20].u_entry_gate.u_cell +3.130     func slow +0.586     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[17].u_entry_gate.u_cell +3.146     func slow +0.602     func fast  u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[30].u_entry_gate.u_cell +3.146     func slow +0.611     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[21].u_entry_gate.u_cell +3.149     func slow +0.573     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[18].u_entry_gate.u_cell +3.150     func slow +0.665     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[19].u_entry_gate.u_cell +3.156     func slow +0.651     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[26].u_entry_gate.u_cell +3.162     func slow +0.574     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[27].u_entry_gate.u_cell +3.181     func slow +0.641     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_tile_statistics.g_fifo_entry[23].u_entry_gate.u_cell +3.182     func slow +0.645     shift fast u_tile_statistics.step[1]$_DFFE_PP0P_/Q
u_line_buffer.memory[6].u_capture_gate.u_cell          +3.641     func slow +0.641     func fast  u_pixel_input.adv_copy_q[0]$_DFF_PP0_/Q
u_line_buffer.memory[7].u_capture_gate.u_cell          +3.684     func slow +0.647     func fast  u_pixel_input.adv_copy_q[0]$_DFF_PP0_/Q
u_line_buffer.memory[5].u_capture_gate.u_cell          +3.954     func slow +0.844     func fast  u_pixel_input.adv_copy_q[0]$_DFF_PP0_/Q
u_edge[0].u_lane.u_clock_gate.u_cell                   +4.061     func slow +1.054     shift fast u_pixel_input.adv_copy_q[4]$_DFF_PP0_/Q
u_edge[1].u_lane.u_clock_gate.u_cell                   +4.069     func slow +1.046     shift fast u_pixel_input.adv_copy_q[4]$_DFF_PP0_/Q
u_line_buffer.memory[4].u_capture_gate.u_cell          +4.148     func slow +0.729     func fast  u_pixel_input.adv_copy_q[0]$_DFF_PP0_/Q
u_line_buffer.memory[3].u_capture_gate.u_cell          +4.334     func slow +0.590     func fast  u_pixel_input.adv_copy_q[0]$_DFF_PP0_/Q
u_line_buffer.u_clock_gate.u_cell                      +4.370     func slow +0.991     shift fast u_pixel_input.adv_copy_q[0]$_DFF_PP0_/Q
u_tile_accumulator.u_buffer_gate.u_cell                +4.442     func slow +0.636     shift fast u_pixel_input.adv_copy_q[5]$_DFF_PP0_/Q
u_line_buffer.memory[2].u_capture_gate.u_cell          +4.519     func slow +0.506     func fast  u_pixel_input.adv_copy_q[0]$_DFF_PP0_/Q
u_line_buffer.memory[0].u_capture_gate.u_cell          +4.524     func slow +0.563     func fast  u_pixel_input.adv_copy_q[0]$_DFF_PP0_/Q
u_line_buffer.memory[1].u_capture_gate.u_cell          +4.687     func slow +0.528     func fast  u_pixel_input.adv_copy_q[0]$_DFF_PP0_/Q
u_tile_accumulator.u_working_gate.u_cell               +4.715     func slow +0.648     shift fast u_tile_accumulator.swap_pending$_DFFE_PP0P_/Q
u_band[0].u_filter.u_clock_gate.u_cell                 +4.965     func slow +0.761     shift fast u_pixel_input.adv_copy_q[3]$_DFF_PP0_/Q
u_band[1].u_filter.u_clock_gate.u_cell                 +5.147     func slow +0.721     shift fast u_pixel_input.adv_copy_q[3]$_DFF_PP0_/Q
u_tile_statistics.u_job_gate.u_cell                    +5.477     func slow +0.609     func fast  u_tile_accumulator.job_valid$_DFF_PP0_/Q
u_gradient.u_clock_gate.u_cell                         +5.513     func slow +0.579     func fast  u_pixel_input.adv_copy_q[2]$_DFF_PP0_/Q
u_tile_statistics.u_busy_gate.u_cell                   +5.556     func slow +0.643     shift fast u_tile_statistics.busy$_DFFE_PP0P_/Q
u_band[2].u_filter.u_clock_gate.u_cell                 +5.654     func slow +0.534     func fast  u_pixel_input.adv_copy_q[3]$_DFF_PP0_/Q
u_edge[0].u_lane.g_stage_gate[7].u_clock_gate.u_cell   +5.778     func slow +0.535     shift fast u_edge[0].u_lane.candidate[6]$_DFF_P_/Q
u_edge[0].u_lane.g_stage_gate[6].u_clock_gate.u_cell   +5.782     func slow +0.561     func fast  u_edge[0].u_lane.candidate[5]$_DFF_P_/Q
u_tile_accumulator.u_capture_b_gate.u_cell             +5.806     func slow +0.441     shift fast u_tile_accumulator.read_done_b$_DFF_PP0_/Q
u_tile_accumulator.u_capture_a_gate.u_cell             +5.839     func slow +0.450     func fast  u_tile_accumulator.read_done_a$_DFF_PP0_/Q
u_tile_accumulator.u_advance_gate.u_cell               +5.881     func slow +0.499     func fast  u_pixel_input.adv_copy_q[5]$_DFF_PP0_/Q
u_edge[1].u_lane.g_stage_gate[9].u_clock_gate.u_cell   +5.901     func slow +0.479     shift fast u_edge[1].u_lane.candidate[8]$_DFF_P_/Q
u_edge[1].u_lane.g_stage_gate[7].u_clock_gate.u_cell   +5.933     func slow +0.478     shift fast u_edge[1].u_lane.candidate[6]$_DFF_P_/Q
u_edge[0].u_lane.g_stage_gate[8].u_clock_gate.u_cell   +5.949     func slow +0.495     shift fast u_edge[0].u_lane.candidate[7]$_DFF_P_/Q
u_edge[1].u_lane.g_stage_gate[6].u_clock_gate.u_cell   +5.994     func slow +0.469     shift fast u_edge[1].u_lane.candidate[5]$_DFF_P_/Q
u_edge[1].u_lane.g_stage_gate[12].u_clock_gate.u_cell  +6.030     func slow +0.445     shift fast u_edge[1].u_lane.candidate[11]$_DFF_P_/Q
u_edge[1].u_lane.g_stage_gate[10].u_clock_gate.u_cell  +6.047     func slow +0.442     shift fast u_edge[1].u_lane.candidate[9]$_DFF_P_/Q
u_edge[0].u_lane.g_stage_gate[11].u_clock_gate.u_cell  +6.101     func slow +0.430     shift fast u_edge[0].u_lane.candidate[10]$_DFF_P_/Q
u_edge[0].u_lane.g_stage_gate[10].u_clock_gate.u_cell  +6.114     func slow +0.426     shift fast u_edge[0].u_lane.candidate[9]$_DFF_P_/Q
u_edge[1].u_lane.g_stage_gate[11].u_clock_gate.u_cell  +6.117     func slow +0.419     func fast  u_edge[1].u_lane.candidate[10]$_DFF_P_/Q
u_edge[0].u_lane.g_stage_gate[12].u_clock_gate.u_cell  +6.119     func slow +0.425     shift fast u_edge[0].u_lane.candidate[11]$_DFF_P_/Q
u_edge[1].u_lane.g_stage_gate[8].u_clock_gate.u_cell   +6.127     func slow +0.428     shift fast u_edge[1].u_lane.candidate[7]$_DFF_P_/Q
u_tile_statistics.u_store_capture_gate.u_cell          +6.193     func slow +0.377     func fast  u_tile_statistics.store_read_done$_DFF_PP0_/Q
u_edge[0].u_lane.g_stage_gate[9].u_clock_gate.u_cell   +6.199     func slow +0.400     func fast  u_edge[0].u_lane.candidate[8]$_DFF_P_/Q
u_edge[0].u_lane.g_stage_gate[13].u_clock_gate.u_cell  +6.517     func slow +0.298     func fast  u_edge[0].u_lane.candidate[12]$_DFF_P_/Q
u_edge[0].u_lane.g_stage_gate[14].u_clock_gate.u_cell  +6.524     func slow +0.296     func fast  u_edge[0].u_lane.candidate[13]$_DFF_P_/Q
u_edge[1].u_lane.g_stage_gate[13].u_clock_gate.u_cell  +6.535     func slow +0.290     func fast  u_edge[1].u_lane.candidate[12]$_DFF_P_/Q
u_edge[1].u_lane.g_stage_gate[14].u_clock_gate.u_cell  +6.555     func slow +0.284     func fast  u_edge[1].u_lane.candidate[13]$_DFF_P_/Q
u_apb_registers.u_payload_gate.u_cell                  +12.626    func slow +0.737     func fast  u_apb_registers.address[9]$_DFF_PP0_/Q
u_apb_registers.u_base_command_gate.u_cell             +12.642    func slow +0.666     func fast  u_apb_registers.address[9]$_DFF_PP0_/Q
u_apb_registers.u_write_gate.u_cell                    +13.123    func slow +0.707     func fast  u_apb_registers.address[9]$_DFF_PP0_/Q
u_apb_registers.u_read_word_gate.u_cell                +15.760    func slow +0.516     func fast  u_apb_reset.sync_last_q$_DFF_PN0_/Q
====================================================== ========== ========= ========== ========== =============================================
