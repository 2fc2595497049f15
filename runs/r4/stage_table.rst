Worst register-to-register paths of the encode, search and read stages of
shp_top, corner SS, mode func, from ``11_eco.odb``.
Delay runs from the launching clock pin to the data pin; slack is the least
over the stage's 200 worst endpoints.

===================================  ==========  ==========  ====================================================================================================
Stage                                Delay (ps)  Slack (ps)  Path of greatest delay
===================================  ==========  ==========  ====================================================================================================
write port to data bank                   501.0       362.0  ``u_wr_if.beat_index_q[6]$_DFFE_PP_/QN to u_data0.u_macro/wd_in[6]``
data bank to search read register         405.8       528.0  ``u_data0.u_macro/rd_out[15] to u_bank_ctl.search_word_q[15]$_DFF_P_/D``
search read register to branch cost       841.9        32.5  ``u_bank_ctl.search_word_q[56]$_DFF_P_/QN to g_lane[3].u_bmu.branch_cost_q_copy3[4]$_DFF_P_/D``
branch cost to ACS                        704.2       217.9  ``g_lane[1].u_bmu.branch_cost_q_copy1[21]$_DFF_P_/QN to g_lane[1].u_acs.decision_q[6]$_SDFF_PN0_/D``
ACS metric recursion                      693.5       233.1  ``g_lane[3].u_acs.metric_q[40]$_SDFF_PN0_/QN to g_lane[3].u_acs.metric_q[107]$_SDFF_PN0_/D``
decision to survivor bank                 257.0       586.7  ``g_lane[0].u_acs.decision_q[4]$_SDFF_PN0_/QN to u_surv0.u_macro/wd_in[4]``
survivor bank to traceback                649.9       269.1  ``u_surv0.u_macro/rd_out[102] to g_lane[6].u_tbu.code_bit_2_q$_SDFF_PN0_/D``
traceback data to east port               178.0       765.1  ``u_bank_ctl.trace_word_q[102]$_DFF_P_/QN to u_sh_out.shp_data_q[102]$_SDFF_PP0_/D``
corrected beat to syndrome former         289.0       571.4  ``u_rd_inv.cor_data_q[6]$_DFF_P_/QN to u_rd_inv.g_lane[0].u_sf.step_q[14]$_DFF_P_/D``
syndrome former to channel register       187.9       722.7  ``u_rd_inv.g_lane[7].u_sf.step_q[11]$_DFF_P_/QN to u_rd_inv.channel_data_q[116]$_DFF_P_/D``
channel register to user port             216.4       711.4  ``u_rd_inv.channel_data_q[0]$_DFF_P_/QN to u_rd_inv.usr_data_q[0]$_SDFF_PP0_/D``
===================================  ==========  ==========  ====================================================================================================
