Flow against sign-off, run 20
=============================

The flow's slack on sign-off's 10 worst setup endpoints at the slow corner and
10 worst hold endpoints at the fast corner, in each mode. Of 40 endpoints
found in both, 40 lie within 20 ps; the largest difference is 7 ps and the
mean 2.8 ps.

===== ===== ====== =============================================================== ========= ============= =========
Mode  Check Corner Endpoint                                                        Flow (ns) Sign-off (ns) Diff (ps)
===== ===== ====== =============================================================== ========= ============= =========
func  setup slow   u_window.pixels_q[792]$_DFF_P_/D                                0.360     0.362         -2
func  setup slow   u_line_buffer.read_capture_q[163]$_DFF_P_/D                     0.447     0.447         +0
func  setup slow   u_line_buffer.read_capture_q[469]$_DFF_P_/D                     0.453     0.452         +0
func  setup slow   u_line_buffer.read_capture_q[470]$_DFF_P_/D                     0.453     0.452         +0
func  setup slow   u_line_buffer.read_capture_q[352]$_DFF_P_/D                     0.458     0.457         +0
func  setup slow   u_line_buffer.read_capture_q[407]$_DFF_P_/D                     0.458     0.457         +0
func  setup slow   u_line_buffer.read_capture_q[300]$_DFF_P_/D                     0.458     0.457         +1
func  setup slow   u_line_buffer.read_capture_q[299]$_DFF_P_/D                     0.458     0.458         +1
func  setup slow   u_line_buffer.read_capture_q[288]$_DFF_P_/D                     0.460     0.460         +0
func  setup slow   u_line_buffer.read_capture_q[301]$_DFF_P_/D                     0.461     0.460         +0
func  hold  fast   u_tile_accumulator.buffer[198]$_DFFE_PP_/SCD                    0.078     0.085         -7
func  hold  fast   u_apb_registers.address[10]$_DFF_PP0_/D                         0.102     0.108         -5
func  hold  fast   u_apb_registers.write_data[13]$_DFF_PP0_/D                      0.106     0.112         -5
func  hold  fast   u_line_buffer.memory[7].u_sram.u_macro/A_DIN[45]                0.113     0.113         -0
func  hold  fast   u_line_buffer.memory[6].u_sram.u_macro/A_DIN[45]                0.113     0.113         -0
func  hold  fast   u_apb_registers.write_data[1]$_DFF_PP0_/D                       0.109     0.114         -5
func  hold  fast   u_apb_registers.write_data[3]$_DFF_PP0_/D                       0.109     0.114         -5
func  hold  fast   u_pixel_input.pin_data_q[2]$_DFF_P_/D                           0.108     0.114         -7
func  hold  fast   u_apb_registers.write_data[0]$_DFF_PP0_/D                       0.109     0.115         -5
func  hold  fast   u_apb_registers.address[8]$_DFF_PP0_/D                          0.110     0.115         -5
shift setup slow   u_apb_registers.committed[227]$_DFFE_PP0P_/D                    5.757     5.758         -1
shift setup slow   u_tile_statistics.base_acknowledge$_DFF_PP0_/D                  6.125     6.125         -0
shift setup slow   u_apb_registers.committed[237]$_DFFE_PP0P_/D                    6.246     6.247         -0
shift setup slow   u_tile_statistics.base_state[0]$_DFFE_PP0P_/D                   6.340     6.341         -0
shift setup slow   u_apb_registers.committed[12]$_DFFE_PP0P_/D                     6.342     6.342         -0
shift setup slow   u_apb_registers.committed[223]$_DFFE_PP0P_/D                    6.343     6.343         +0
shift setup slow   u_tile_statistics.base_state[2]$_DFFE_PP0P_/D                   6.351     6.351         -0
shift setup slow   u_tile_statistics.command_data[18]$_DFFE_PP0P_/D                6.412     6.412         +0
shift setup slow   u_apb_registers.committed[224]$_DFFE_PP0P_/D                    6.414     6.414         -0
shift setup slow   u_apb_registers.committed[10]$_DFFE_PP0P_/D                     6.415     6.415         +0
shift hold  fast   u_tile_accumulator.buffer[198]$_DFFE_PP_/SCD                    0.078     0.085         -7
shift hold  fast   u_apb_registers.address[10]$_DFF_PP0_/D                         0.102     0.108         -5
shift hold  fast   u_apb_registers.write_data[13]$_DFF_PP0_/D                      0.106     0.112         -5
shift hold  fast   u_apb_registers.write_data[1]$_DFF_PP0_/D                       0.109     0.114         -5
shift hold  fast   u_apb_registers.write_data[3]$_DFF_PP0_/D                       0.109     0.114         -5
shift hold  fast   u_pixel_input.pin_data_q[2]$_DFF_P_/D                           0.108     0.114         -7
shift hold  fast   u_apb_registers.write_data[0]$_DFF_PP0_/D                       0.109     0.115         -5
shift hold  fast   u_apb_registers.address[8]$_DFF_PP0_/D                          0.110     0.115         -5
shift hold  fast   u_tile_statistics.g_divider[1].divisor_triple[13]$_DFFE_PP_/SCD 0.110     0.117         -7
shift hold  fast   u_tile_accumulator.pair_sums[261]$_DFF_P_/SCD                   0.112     0.119         -7
===== ===== ====== =============================================================== ========= ============= =========
