Worst register-to-register paths of the encode, search and read stages of
shp_top, corner SS, mode func, ``core_clk`` at 1000 ps,
from ``11_eco.odb``.
Delay runs from the launching clock pin to the data pin; slack is the least
over the stage's 200 worst endpoints.

=======================================  ==========  ==========  =================================================================================================
Stage                                    Delay (ps)  Slack (ps)  Path of greatest delay
=======================================  ==========  ==========  =================================================================================================
write port to data bank                       625.7       231.1  ``u_wr_if.beat_index_q[4]$_DFFE_PP_/QN to u_data2.u_macro/wd_in[54]``
search address to data bank                   486.3       379.1  ``u_bank_ctl.search_bank_q[1]$_DFFE_PP_/QN to u_data3.u_macro/addr_in[6]``
data bank to search read register             411.9       532.0  ``u_data0.u_macro/rd_out[36] to u_bank_ctl.search_word_q[36]$_DFF_P_/D``
search read register to branch cost           656.6       206.4  ``u_bank_ctl.search_word_q[60]$_DFF_P_/QN to g_lane[3].u_bmu.coded_cost_q[12]$_DFF_P_/D``
branch cost to ACS                            676.7       240.3  ``g_lane[3].u_bmu.coded_cost_q_copy1[7]$_DFF_P_/QN to g_lane[3].u_acs.metric_q[48]$_SDFF_PN0_/D``
ACS metric recursion                          720.0       216.7  ``g_lane[5].u_acs.metric_q[91]$_SDFF_PN0_/QN to g_lane[5].u_acs.metric_q[122]$_SDFF_PN0_/D``
decision to survivor bank                     384.8       487.7  ``g_lane[1].u_acs.decision_q[10]$_SDFF_PN0_/QN to u_surv1.u_macro/wd_in[26]``
survivor write address to survivor bank       432.2       440.1  ``u_bank_ctl.surv_write_q$_SDFF_PN0_/QN to u_surv1.u_macro/addr_in[5]``
traceback address to banks                    424.4       438.7  ``u_bank_ctl.trace_address_q[2]$_SDFFE_PP0P_/QN to u_data3.u_macro/addr_in[2]``
survivor bank to traceback                    496.2       423.4  ``u_surv0.u_macro/rd_out[109] to g_lane[6].u_tbu.code_bit_2_q$_SDFF_PN0_/D``
traceback state recursion                     451.4       488.5  ``g_lane[1].u_tbu.state_q[0]$_SDFF_PN0_/QN to g_lane[1].u_tbu.code_bit_1_q$_SDFF_PN0_/D``
data bank to traceback data register          708.4       189.9  ``u_bank_ctl.trace_data_bank_q[0]$_DFF_P_/QN to u_bank_ctl.trace_word_q[47]$_DFF_P_/D``
traceback data to east port                   236.8       653.1  ``u_bank_ctl.trace_word_q[102]$_DFF_P_/QN to u_sh_out.shp_data_q[102]$_SDFF_PP0_/D``
code bits and lane mask to east port          440.4       475.6  ``u_bank_ctl.trace_word_valid_q$_SDFF_PN0_/QN to u_sh_out.shp_data_q[122]$_SDFF_PP0_/D``
corrected beat to syndrome former             240.7       660.3  ``u_rd_inv.cor_data_q[54]$_DFF_P_/QN to u_rd_inv.g_lane[3].u_sf.step_q[14]$_DFF_P_/D``
syndrome former to channel register           137.6       786.0  ``u_rd_inv.g_lane[2].u_sf.step_q[10]$_DFF_P_/QN to u_rd_inv.channel_data_q[40]$_DFF_P_/D``
channel register to user port                 173.3       750.2  ``u_rd_inv.channel_data_q[61]$_DFF_P_/QN to u_rd_inv.usr_data_q[61]$_SDFF_PP0_/D``
=======================================  ==========  ==========  =================================================================================================
