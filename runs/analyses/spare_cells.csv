type,cells,area_um2,largest_distance_um,register,nearest_spare,limit_um
nand2,162,14.17,19.6,bank.g_lane\[4\].u_lane.acc_q_sum\[27\]$_DFFE_PP_,spare_79_nand2_0,24.0
nor2,162,14.17,19.6,pairing.second_next\[5\]$_SDFFE_PN0P_,spare_58_nor2_1,24.0
inv,162,7.09,19.3,bank.u_capture.staging\[358\]$_DFFE_PP_,spare_67_inv_0,24.0
ao21,81,7.09,20.4,pipeline.loop.multiply.high_q\[26\]$_DFF_P_,spare_78_ao21,24.0
oa21,81,8.27,19.8,bank.g_lane\[2\].u_lane.v_r\[8\]$_DFF_P_,spare_7_oa21,24.0
xor2,81,14.17,20.4,bank.w2_q\[1\]$_DFF_P_,spare_66_xor2,24.0
buf_2,81,5.90,20.5,bank.u_capture.staging\[378\]$_DFFE_PP_,spare_66_buf_2,24.0
buf_4,81,8.27,20.2,bank.g_lane\[2\].u_lane.rotated_i\[6\]$_DFF_P_,spare_6_buf_4,24.0
dff,81,23.62,20.1,bank.u_capture.staging\[381\]$_DFFE_PP_,spare_54_dff,24.0
tie,81,3.54,19.9,pipeline.autocorrelator.history.position\[27\]$_DFFE_PP_,spare_58_tie,24.0
