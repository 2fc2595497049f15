Worst register-to-register paths of the encode, search and read stages of
shp_top, corner SS, mode func, ``core_clk`` at 1000 ps,
from ``11_eco.odb``.
Delay runs from the launching clock pin to the data pin; slack is the least
over the stage's 200 worst endpoints.

===================================  ==========  ==========  ==================================================================================================
Stage                                Delay (ps)  Slack (ps)  Path of greatest delay
===================================  ==========  ==========  ==================================================================================================
write port to data bank                   621.2       245.1  ``u_wr_if.beat_index_q[7]$_DFFE_PP_/QN to u_data3.u_macro/wd_in[102]``
data bank to search read register         400.0       541.8  ``u_data0.u_macro/rd_out[23] to u_bank_ctl.search_word_q[23]$_DFF_P_/D``
search read register to branch cost       679.2       189.2  ``u_bank_ctl.search_word_q[85]$_DFF_P_/QN to g_lane[5].u_bmu.coded_cost_q_copy2[7]$_DFF_P_/D``
branch cost to ACS                        687.8       227.3  ``g_lane[2].u_bmu.coded_cost_q_copy3[2]$_DFF_P_/QN to g_lane[2].u_acs.metric_q[138]$_SDFF_PN0_/D``
ACS metric recursion                      685.9       250.5  ``g_lane[1].u_acs.metric_q[84]$_SDFF_PN0_/QN to g_lane[1].u_acs.metric_q[128]$_SDFF_PN0_/D``
decision to survivor bank                 409.5       469.2  ``g_lane[7].u_acs.decision_q[4]$_SDFF_PN0_/QN to u_surv1.u_macro/wd_in[116]``
survivor bank to traceback                586.1       356.9  ``u_surv0.u_macro/rd_out[110] to g_lane[6].u_tbu.code_bit_1_q$_SDFF_PN0_/D``
traceback data to east port               271.3       596.5  ``u_bank_ctl.trace_word_q[70]$_DFF_P_/QN to u_sh_out.shp_data_q[70]$_SDFF_PP0_/D``
corrected beat to syndrome former         318.6       607.3  ``u_rd_inv.cor_data_q[38]$_DFF_P_/QN to u_rd_inv.g_lane[2].u_sf.step_q[14]$_DFF_P_/D``
syndrome former to channel register       171.3       756.2  ``u_rd_inv.g_lane[5].u_sf.step_q[13]$_DFF_P_/QN to u_rd_inv.channel_data_q[88]$_DFF_P_/D``
channel register to user port             157.0       769.2  ``u_rd_inv.channel_data_q[95]$_DFF_P_/QN to u_rd_inv.usr_data_q[95]$_SDFF_PP0_/D``
===================================  ==========  ==========  ==================================================================================================
