Worst paths of run 20
=====================

func, setup at the slow corner
------------------------------

The 20 worst setup paths of the func mode, one a group of endpoints, are listed below.

====================================== ========================================= =================================== ========== =========================================================
Start                                  End                                       Class                               Slack (ns) Largest stages (ns)
====================================== ========================================= =================================== ========== =========================================================
u_pixel_input.row_source_q[12]$_DFF_P_ u_window.pixels_q[792]$_DFF_P_            pixel input to window, repair chain 0.360      sg13g2_sdfrbpq_2 0.719, sg13g2_buf_1 0.652
u_line_buffer.memory[2].u_sram.u_macro u_line_buffer.read_capture_q[163]$_DFF_P_ SRAM read capture                   0.447      RM_IHPSG13_1P_512x64_c2_bm_bist 6.764, sg13g2_buf_1 0.107
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[469]$_DFF_P_ SRAM read capture                   0.453      RM_IHPSG13_1P_512x64_c2_bm_bist 6.766, sg13g2_buf_1 0.114
u_line_buffer.memory[7].u_sram.u_macro u_line_buffer.read_capture_q[470]$_DFF_P_ SRAM read capture                   0.453      RM_IHPSG13_1P_512x64_c2_bm_bist 6.768, sg13g2_buf_1 0.113
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[407]$_DFF_P_ SRAM read capture                   0.458      RM_IHPSG13_1P_512x64_c2_bm_bist 6.769, sg13g2_buf_1 0.112
u_line_buffer.memory[5].u_sram.u_macro u_line_buffer.read_capture_q[352]$_DFF_P_ SRAM read capture                   0.458      RM_IHPSG13_1P_512x64_c2_bm_bist 6.782, sg13g2_buf_1 0.115
u_line_buffer.memory[4].u_sram.u_macro u_line_buffer.read_capture_q[300]$_DFF_P_ SRAM read capture                   0.458      RM_IHPSG13_1P_512x64_c2_bm_bist 6.782, sg13g2_buf_1 0.110
u_line_buffer.memory[4].u_sram.u_macro u_line_buffer.read_capture_q[299]$_DFF_P_ SRAM read capture                   0.458      RM_IHPSG13_1P_512x64_c2_bm_bist 6.781, sg13g2_buf_1 0.110
u_line_buffer.memory[4].u_sram.u_macro u_line_buffer.read_capture_q[288]$_DFF_P_ SRAM read capture                   0.460      RM_IHPSG13_1P_512x64_c2_bm_bist 6.782, sg13g2_buf_1 0.114
u_line_buffer.memory[4].u_sram.u_macro u_line_buffer.read_capture_q[301]$_DFF_P_ SRAM read capture                   0.461      RM_IHPSG13_1P_512x64_c2_bm_bist 6.780, sg13g2_buf_1 0.109
u_line_buffer.memory[4].u_sram.u_macro u_line_buffer.read_capture_q[285]$_DFF_P_ SRAM read capture                   0.461      RM_IHPSG13_1P_512x64_c2_bm_bist 6.782, sg13g2_buf_1 0.113
u_line_buffer.memory[4].u_sram.u_macro u_line_buffer.read_capture_q[280]$_DFF_P_ SRAM read capture                   0.461      RM_IHPSG13_1P_512x64_c2_bm_bist 6.781, sg13g2_buf_1 0.111
u_line_buffer.memory[5].u_sram.u_macro u_line_buffer.read_capture_q[345]$_DFF_P_ SRAM read capture                   0.462      RM_IHPSG13_1P_512x64_c2_bm_bist 6.782, sg13g2_buf_1 0.109
u_line_buffer.memory[4].u_sram.u_macro u_line_buffer.read_capture_q[283]$_DFF_P_ SRAM read capture                   0.463      RM_IHPSG13_1P_512x64_c2_bm_bist 6.782, sg13g2_buf_1 0.110
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[410]$_DFF_P_ SRAM read capture                   0.464      RM_IHPSG13_1P_512x64_c2_bm_bist 6.767, sg13g2_buf_1 0.113
u_line_buffer.memory[4].u_sram.u_macro u_line_buffer.read_capture_q[281]$_DFF_P_ SRAM read capture                   0.464      RM_IHPSG13_1P_512x64_c2_bm_bist 6.781, sg13g2_buf_1 0.108
u_line_buffer.memory[5].u_sram.u_macro u_line_buffer.read_capture_q[340]$_DFF_P_ SRAM read capture                   0.464      RM_IHPSG13_1P_512x64_c2_bm_bist 6.782, sg13g2_buf_1 0.112
u_line_buffer.memory[5].u_sram.u_macro u_line_buffer.read_capture_q[348]$_DFF_P_ SRAM read capture                   0.464      RM_IHPSG13_1P_512x64_c2_bm_bist 6.781, sg13g2_buf_1 0.113
u_line_buffer.memory[5].u_sram.u_macro u_line_buffer.read_capture_q[347]$_DFF_P_ SRAM read capture                   0.464      RM_IHPSG13_1P_512x64_c2_bm_bist 6.782, sg13g2_buf_1 0.113
u_line_buffer.memory[6].u_sram.u_macro u_line_buffer.read_capture_q[411]$_DFF_P_ SRAM read capture                   0.464      RM_IHPSG13_1P_512x64_c2_bm_bist 6.769, sg13g2_buf_1 0.108
====================================== ========================================= =================================== ========== =========================================================

func, hold at the fast corner
-----------------------------

The 20 worst hold paths of the func mode, one a group of endpoints, are listed below.

===================================== =========================================================== ============================= ========== ==================================================
Start                                 End                                                         Class                         Slack (ns) Largest stages (ns)
===================================== =========================================================== ============================= ========== ==================================================
scan_in[10]                           u_tile_accumulator.buffer[198]$_DFFE_PP_                    scan shift                    0.078      sg13g2_buf_2 0.086, sg13g2_buf_1 0.073
apb_paddr[10]                         u_apb_registers.address[10]$_DFF_PP0_                       port                          0.102      sg13g2_buf_1 0.077
apb_pwdata[13]                        u_apb_registers.write_data[13]$_DFF_PP0_                    port                          0.106      sg13g2_dlygate4sd2_1 0.114
pix_data[2]                           u_pixel_input.pin_data_q[2]$_DFF_P_                         port                          0.108      sg13g2_dlygate4sd2_1 0.123, sg13g2_buf_1 0.093
apb_pwdata[1]                         u_apb_registers.write_data[1]$_DFF_PP0_                     port                          0.109      sg13g2_dlygate4sd2_1 0.115
apb_pwdata[3]                         u_apb_registers.write_data[3]$_DFF_PP0_                     port                          0.109      sg13g2_dlygate4sd2_1 0.115
apb_pwdata[0]                         u_apb_registers.write_data[0]$_DFF_PP0_                     port                          0.109      sg13g2_buf_1 0.082
apb_paddr[8]                          u_apb_registers.address[8]$_DFF_PP0_                        port                          0.110      sg13g2_buf_1 0.081
scan_in[12]                           u_tile_statistics.g_divider[1].divisor_triple[13]$_DFFE_PP_ scan shift                    0.110      sg13g2_buf_2 0.084, sg13g2_buf_1 0.073
scan_in[11]                           u_tile_accumulator.pair_sums[261]$_DFF_P_                   scan shift                    0.112      sg13g2_buf_2 0.099, sg13g2_buf_1 0.086
u_pixel_input.pair_data_q[13]$_DFF_P_ u_line_buffer.memory[7].u_sram.u_macro                      SRAM input hold               0.113      sg13g2_sdfrbpq_1 0.151, sg13g2_buf_4 0.109
scan_in[1]                            u_tile_statistics.fifo_memory[31][43]$_DFFE_PP_             scan shift                    0.113      sg13g2_dlygate4sd2_1 0.169
u_pixel_input.pair_data_q[13]$_DFF_P_ u_line_buffer.memory[6].u_sram.u_macro                      SRAM input hold               0.113      sg13g2_sdfrbpq_1 0.151, sg13g2_buf_4 0.109
apb_pwdata[27]                        u_apb_registers.write_data[27]$_DFF_PP0_                    port                          0.116      sg13g2_dlygate4sd2_1 0.122
u_pixel_input.pair_data_q[6]$_DFF_P_  u_line_buffer.memory[7].u_sram.u_macro                      SRAM input hold, repair chain 0.116      sg13g2_sdfrbpq_1 0.141, sg13g2_dlygate4sd2_1 0.121
u_pixel_input.pair_data_q[6]$_DFF_P_  u_line_buffer.memory[6].u_sram.u_macro                      SRAM input hold, repair chain 0.116      sg13g2_sdfrbpq_1 0.141, sg13g2_dlygate4sd2_1 0.121
apb_pwdata[31]                        u_apb_registers.write_data[31]$_DFF_PP0_                    port                          0.117      sg13g2_buf_2 0.085
pix_data[15]                          u_pixel_input.pin_data_q[15]$_DFF_P_                        port                          0.117      sg13g2_buf_2 0.096, sg13g2_buf_1 0.088
pix_data[22]                          u_pixel_input.pin_data_q[22]$_DFF_P_                        port                          0.118      sg13g2_buf_1 0.107, sg13g2_buf_1 0.081
pix_data[24]                          u_pixel_input.pin_data_q[24]$_DFF_P_                        port                          0.118      sg13g2_dlygate4sd1_1 0.159
===================================== =========================================================== ============================= ========== ==================================================

shift, setup at the slow corner
-------------------------------

The 20 worst setup paths of the shift mode, one a group of endpoints, are listed below.

============================================= ============================================== ======================= ========== ============================================
Start                                         End                                            Class                   Slack (ns) Largest stages (ns)
============================================= ============================================== ======================= ========== ============================================
u_apb_registers.commit_payload[227]$_DFFE_PP_ u_apb_registers.committed[227]$_DFFE_PP0P_     configuration handshake 5.757      sg13g2_sdfrbpq_1 0.728, sg13g2_buf_2 0.694
u_apb_registers.base_read$_DFFE_PP_           u_tile_statistics.base_acknowledge$_DFF_PP0_   configuration handshake 6.125      sg13g2_sdfrbpq_1 0.483, sg13g2_nor3_1 0.377
u_apb_registers.commit_payload[237]$_DFFE_PP_ u_apb_registers.committed[237]$_DFFE_PP0P_     configuration handshake 6.246      sg13g2_sdfrbpq_1 0.528, sg13g2_buf_1 0.455
u_apb_registers.base_read$_DFFE_PP_           u_tile_statistics.base_state[0]$_DFFE_PP0P_    configuration handshake 6.340      sg13g2_sdfrbpq_1 0.483, sg13g2_nor3_1 0.377
u_apb_registers.commit_payload[12]$_DFFE_PP_  u_apb_registers.committed[12]$_DFFE_PP0P_      configuration handshake 6.342      sg13g2_sdfrbpq_1 0.451, sg13g2_buf_2 0.417
u_apb_registers.commit_payload[223]$_DFFE_PP_ u_apb_registers.committed[223]$_DFFE_PP0P_     configuration handshake 6.343      sg13g2_buf_2 0.430, sg13g2_sdfrbpq_1 0.380
u_apb_registers.base_read$_DFFE_PP_           u_tile_statistics.base_state[2]$_DFFE_PP0P_    configuration handshake 6.351      sg13g2_sdfrbpq_1 0.483, sg13g2_nor3_1 0.377
u_apb_registers.base_write_data[18]$_DFFE_PP_ u_tile_statistics.command_data[18]$_DFFE_PP0P_ configuration handshake 6.412      sg13g2_sdfrbpq_1 0.691, sg13g2_a22oi_1 0.308
u_apb_registers.commit_payload[224]$_DFFE_PP_ u_apb_registers.committed[224]$_DFFE_PP0P_     configuration handshake 6.414      sg13g2_sdfrbpq_1 0.747, sg13g2_mux2_1 0.355
u_apb_registers.commit_payload[10]$_DFFE_PP_  u_apb_registers.committed[10]$_DFFE_PP0P_      configuration handshake 6.415      sg13g2_buf_2 0.397, sg13g2_sdfrbpq_1 0.394
u_apb_registers.commit_payload[16]$_DFFE_PP_  u_apb_registers.committed[16]$_DFFE_PP0P_      configuration handshake 6.423      sg13g2_buf_2 0.401, sg13g2_sdfrbpq_1 0.376
u_apb_registers.commit_payload[13]$_DFFE_PP_  u_apb_registers.committed[13]$_DFFE_PP0P_      configuration handshake 6.429      sg13g2_buf_2 0.392, sg13g2_sdfrbpq_1 0.374
u_apb_registers.commit_payload[233]$_DFFE_PP_ u_apb_registers.committed[233]$_DFFE_PP0P_     configuration handshake 6.440      sg13g2_sdfrbpq_1 0.391, sg13g2_buf_2 0.384
u_apb_registers.commit_payload[26]$_DFFE_PP_  u_apb_registers.committed[26]$_DFFE_PP0P_      configuration handshake 6.458      sg13g2_sdfrbpq_1 0.373, sg13g2_buf_2 0.372
u_apb_registers.commit_payload[27]$_DFFE_PP_  u_apb_registers.committed[27]$_DFFE_PP0P_      configuration handshake 6.460      sg13g2_sdfrbpq_1 0.379, sg13g2_buf_2 0.377
u_apb_registers.commit_payload[225]$_DFFE_PP_ u_apb_registers.committed[225]$_DFFE_PP0P_     configuration handshake 6.464      sg13g2_sdfrbpq_1 0.378, sg13g2_buf_2 0.375
u_apb_registers.commit_payload[31]$_DFFE_PP_  u_apb_registers.committed[31]$_DFFE_PP0P_      configuration handshake 6.486      sg13g2_sdfrbpq_1 0.390, sg13g2_buf_2 0.360
u_apb_registers.commit_payload[24]$_DFFE_PP_  u_apb_registers.committed[24]$_DFFE_PP0P_      configuration handshake 6.491      sg13g2_sdfrbpq_1 0.372, sg13g2_buf_2 0.361
u_apb_registers.commit_payload[32]$_DFFE_PP_  u_apb_registers.committed[32]$_DFFE_PP0P_      configuration handshake 6.492      sg13g2_sdfrbpq_1 0.375, sg13g2_buf_2 0.360
u_apb_registers.base_index[5]$_DFFE_PP_       u_tile_statistics.command_index[5]$_DFFE_PP0P_ configuration handshake 6.671      sg13g2_sdfrbpq_1 0.531, sg13g2_a22oi_1 0.226
============================================= ============================================== ======================= ========== ============================================

shift, hold at the fast corner
------------------------------

The 20 worst hold paths of the shift mode, one a group of endpoints, are listed below.

===================================== =========================================================== ========== ========== ==============================================
Start                                 End                                                         Class      Slack (ns) Largest stages (ns)
===================================== =========================================================== ========== ========== ==============================================
scan_in[10]                           u_tile_accumulator.buffer[198]$_DFFE_PP_                    scan shift 0.078      sg13g2_buf_2 0.086, sg13g2_buf_1 0.073
apb_paddr[10]                         u_apb_registers.address[10]$_DFF_PP0_                       port       0.102      sg13g2_buf_1 0.077
apb_pwdata[13]                        u_apb_registers.write_data[13]$_DFF_PP0_                    port       0.106      sg13g2_dlygate4sd2_1 0.114
pix_data[2]                           u_pixel_input.pin_data_q[2]$_DFF_P_                         port       0.108      sg13g2_dlygate4sd2_1 0.123, sg13g2_buf_1 0.093
apb_pwdata[1]                         u_apb_registers.write_data[1]$_DFF_PP0_                     port       0.109      sg13g2_dlygate4sd2_1 0.115
apb_pwdata[3]                         u_apb_registers.write_data[3]$_DFF_PP0_                     port       0.109      sg13g2_dlygate4sd2_1 0.115
apb_pwdata[0]                         u_apb_registers.write_data[0]$_DFF_PP0_                     port       0.109      sg13g2_buf_1 0.082
apb_paddr[8]                          u_apb_registers.address[8]$_DFF_PP0_                        port       0.110      sg13g2_buf_1 0.081
scan_in[12]                           u_tile_statistics.g_divider[1].divisor_triple[13]$_DFFE_PP_ scan shift 0.110      sg13g2_buf_2 0.084, sg13g2_buf_1 0.073
scan_in[11]                           u_tile_accumulator.pair_sums[261]$_DFF_P_                   scan shift 0.112      sg13g2_buf_2 0.099, sg13g2_buf_1 0.086
scan_in[1]                            u_tile_statistics.fifo_memory[31][43]$_DFFE_PP_             scan shift 0.113      sg13g2_dlygate4sd2_1 0.169
apb_pwdata[27]                        u_apb_registers.write_data[27]$_DFF_PP0_                    port       0.116      sg13g2_dlygate4sd2_1 0.122
apb_pwdata[31]                        u_apb_registers.write_data[31]$_DFF_PP0_                    port       0.117      sg13g2_buf_2 0.085
pix_data[15]                          u_pixel_input.pin_data_q[15]$_DFF_P_                        port       0.117      sg13g2_buf_2 0.096, sg13g2_buf_1 0.088
pix_data[22]                          u_pixel_input.pin_data_q[22]$_DFF_P_                        port       0.118      sg13g2_buf_1 0.107, sg13g2_buf_1 0.081
pix_data[24]                          u_pixel_input.pin_data_q[24]$_DFF_P_                        port       0.118      sg13g2_dlygate4sd1_1 0.159
pix_data[31]                          u_pixel_input.pin_data_q[31]$_DFF_P_                        port       0.118      sg13g2_buf_1 0.127
scan_in[13]                           u_tile_statistics.g_divider[1].remainder[15]$_DFFE_PP_      scan shift 0.118      sg13g2_buf_1 0.123
u_edge[1].u_lane.ay_after[13]$_DFF_P_ u_edge[1].u_lane.ax_centre[4]$_DFF_P_                       scan shift 0.119      sg13g2_sdfrbpq_1 0.141
pix_data[27]                          u_pixel_input.pin_data_q[27]$_DFF_P_                        port       0.121      sg13g2_buf_1 0.136
===================================== =========================================================== ========== ========== ==============================================
