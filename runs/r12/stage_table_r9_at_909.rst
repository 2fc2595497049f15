Worst register-to-register paths of the encode, search and read stages of
shp_top, corner SS, mode func, from ``11_eco.odb``.
Delay runs from the launching clock pin to the data pin; slack is the least
over the stage's 200 worst endpoints.

===================================  ==========  ==========  ===================================================================================================
Stage                                Delay (ps)  Slack (ps)  Path of greatest delay
===================================  ==========  ==========  ===================================================================================================
write port to data bank                   611.7       141.8  ``u_wr_if.beat_index_q[0]$_DFFE_PP_/QN to u_data2.u_macro/wd_in[70]``
data bank to search read register         386.9       463.7  ``u_data0.u_macro/rd_out[45] to u_bank_ctl.search_word_q[45]$_DFF_P_/D``
search read register to branch cost       840.3       -46.9  ``u_bank_ctl.search_word_q[64]$_DFF_P_/QN to g_lane[4].u_bmu.branch_cost_q[11]$_DFF_P_/D``
branch cost to ACS                        713.0       126.9  ``g_lane[5].u_bmu.branch_cost_q_copy1[20]$_DFF_P_/QN to g_lane[5].u_acs.metric_q[51]$_SDFF_PN0_/D``
ACS metric recursion                      710.2       133.0  ``g_lane[7].u_acs.metric_q[111]$_SDFF_PN0_/QN to g_lane[7].u_acs.metric_q[136]$_SDFF_PN0_/D``
decision to survivor bank                 383.5       369.4  ``g_lane[4].u_acs.decision_q[1]$_SDFF_PN0_/QN to u_surv0.u_macro/wd_in[65]``
survivor bank to traceback                540.4       317.9  ``u_surv0.u_macro/rd_out[18] to g_lane[1].u_tbu.code_bit_1_q$_SDFF_PN0_/D``
traceback data to east port               264.4       559.9  ``u_bank_ctl.trace_word_q[38]$_DFF_P_/QN to u_sh_out.shp_data_q[38]$_SDFF_PP0_/D``
corrected beat to syndrome former         280.5       528.4  ``u_rd_inv.cor_data_q[22]$_DFF_P_/QN to u_rd_inv.g_lane[1].u_sf.step_q[14]$_DFF_P_/D``
syndrome former to channel register       168.1       664.5  ``u_rd_inv.g_lane[5].u_sf.step_q[10]$_DFF_P_/QN to u_rd_inv.channel_data_q[85]$_DFF_P_/D``
channel register to user port             169.8       661.0  ``u_rd_inv.channel_data_q[104]$_DFF_P_/QN to u_rd_inv.usr_data_q[104]$_SDFF_PP0_/D``
===================================  ==========  ==========  ===================================================================================================
