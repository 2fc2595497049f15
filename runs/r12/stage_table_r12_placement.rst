Worst register-to-register paths of the encode, search and read stages of
shp_top, corner SS, mode func, ``core_clk`` at 909 ps,
from ``6_spares.odb``.
Delay runs from the launching clock pin to the data pin; slack is the least
over the stage's 200 worst endpoints.

.. note:: Clocks are ideal, as no tree is built yet. Parasitics are estimated from placement, not extracted. These are not sign-off figures.

===================================  ==========  ==========  =================================================================================================
Stage                                Delay (ps)  Slack (ps)  Path of greatest delay
===================================  ==========  ==========  =================================================================================================
write port to data bank                   597.1       231.9  ``u_wr_if.beat_index_q[4]$_DFFE_PP_/QN to u_data2.u_macro/wd_in[86]``
data bank to search read register         377.8       457.0  ``u_data0.u_macro/rd_out[47] to u_bank_ctl.search_word_q[47]$_DFF_P_/D``
search read register to branch cost       676.9       141.1  ``u_bank_ctl.search_word_q[85]$_DFF_P_/QN to g_lane[5].u_bmu.coded_cost_q_copy1[12]$_DFF_P_/D``
branch cost to ACS                        681.8       160.1  ``g_lane[2].u_bmu.coded_cost_q_copy2[7]$_DFF_P_/QN to g_lane[2].u_acs.metric_q[95]$_SDFF_PN0_/D``
ACS metric recursion                      752.7        98.4  ``g_lane[0].u_acs.metric_q[22]$_SDFF_PN0_/QN to g_lane[0].u_acs.metric_q[18]$_SDFF_PN0_/D``
decision to survivor bank                 301.2       527.8  ``g_lane[1].u_acs.decision_q[0]$_SDFF_PP0_/QN to u_surv0.u_macro/wd_in[16]``
survivor bank to traceback                572.9       264.1  ``u_surv0.u_macro/rd_out[54] to g_lane[3].u_tbu.code_bit_1_q$_SDFF_PN0_/D``
traceback data to east port               273.8       566.6  ``u_bank_ctl.trace_word_q[70]$_DFF_P_/QN to u_sh_out.shp_data_q[70]$_SDFF_PP0_/D``
corrected beat to syndrome former         257.0       577.5  ``u_rd_inv.cor_data_q[46]$_DFF_P_/QN to u_rd_inv.g_lane[2].u_sf.step_q[14]$_DFF_P_/D``
syndrome former to channel register       153.1       691.1  ``u_rd_inv.g_lane[5].u_sf.step_q[13]$_DFF_P_/QN to u_rd_inv.channel_data_q[88]$_DFF_P_/D``
channel register to user port             143.8       691.0  ``u_rd_inv.channel_data_q[26]$_DFF_P_/QN to u_rd_inv.usr_data_q[26]$_SDFF_PP0_/D``
===================================  ==========  ==========  =================================================================================================
