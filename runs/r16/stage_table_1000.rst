Worst register-to-register paths of the encode, search and read stages of
shp_top, corner SS, mode func, ``core_clk`` at 1000 ps,
from ``11_eco.odb``.
Delay runs from the launching clock pin to the data pin; slack is the least
over the stage's 200 worst endpoints.

=======================================  ==========  ==========  =================================================================================================
Stage                                    Delay (ps)  Slack (ps)  Path of greatest delay
=======================================  ==========  ==========  =================================================================================================
write port to data bank                       618.6       271.7  ``u_wr_if.beat_index_q[7]$_DFFE_PP_/QN to u_data2.u_macro/wd_in[86]``
search address to data bank                   468.8       420.0  ``u_bank_ctl.search_bank_q[0]$_DFFE_PP_/QN to u_data1.u_macro/addr_in[5]``
data bank to search read register             392.5       504.6  ``u_data0.u_macro/rd_out[46] to u_bank_ctl.search_word_q[46]$_DFF_P_/D``
search read register to branch cost           705.3       175.1  ``u_bank_ctl.search_word_q[28]$_DFF_P_/QN to g_lane[1].u_bmu.coded_cost_q_copy3[12]$_DFF_P_/D``
branch cost to ACS                            707.7       215.2  ``g_lane[5].u_bmu.coded_cost_q_copy2[9]$_DFF_P_/QN to g_lane[5].u_acs.metric_q[95]$_SDFF_PN0_/D``
ACS metric recursion                          721.2       201.3  ``g_lane[5].u_acs.metric_q[37]$_SDFF_PN0_/QN to g_lane[5].u_acs.metric_q[95]$_SDFF_PN0_/D``
decision to survivor bank                     396.7       469.5  ``g_lane[4].u_acs.decision_q[15]$_SDFF_PN0_/QN to u_surv1.u_macro/wd_in[79]``
survivor write address to survivor bank       382.3       513.3  ``u_bank_ctl.surv_write_q$_SDFF_PN0_/QN to u_surv1.u_macro/addr_in[2]``
traceback address to banks                    479.2       416.4  ``u_bank_ctl.trace_address_q[6]$_SDFFE_PP0P_/QN to u_surv1.u_macro/addr_in[6]``
survivor bank to traceback                    570.2       338.9  ``u_surv0.u_macro/rd_out[53] to g_lane[3].u_tbu.code_bit_1_q$_SDFF_PN0_/D``
traceback state recursion                     554.2       390.7  ``g_lane[2].u_tbu.state_q[0]$_SDFF_PN0_/QN to g_lane[2].u_tbu.code_bit_1_q$_SDFF_PN0_/D``
data bank to traceback data register          754.0       140.0  ``u_bank_ctl.trace_data_bank_q[0]$_DFF_P_/QN to u_bank_ctl.trace_word_q[108]$_DFF_P_/D``
traceback data to east port                   239.6       632.4  ``u_bank_ctl.trace_word_q[6]$_DFF_P_/QN to u_sh_out.shp_data_q[6]$_SDFF_PP0_/D``
code bits and lane mask to east port          470.5       411.5  ``u_bank_ctl.trace_word_valid_q$_SDFF_PN0_/QN to u_sh_out.shp_data_q[104]$_SDFF_PP0_/D``
corrected beat to syndrome former             282.8       628.8  ``u_rd_inv.cor_data_q[38]$_DFF_P_/QN to u_rd_inv.g_lane[2].u_sf.step_q[14]$_DFF_P_/D``
syndrome former to channel register           178.4       732.8  ``u_rd_inv.g_lane[3].u_sf.step_q[3]$_DFF_P_/QN to u_rd_inv.channel_data_q[48]$_DFF_P_/D``
channel register to user port                 161.5       776.0  ``u_rd_inv.channel_data_q[14]$_DFF_P_/QN to u_rd_inv.usr_data_q[14]$_SDFF_PP0_/D``
=======================================  ==========  ==========  =================================================================================================
