# ----------------------------------------------------------------------------
# change.tcl : one error per run of discarded beats
# ----------------------------------------------------------------------------
#
# Sourced by flow/metal_eco.tcl on the released routed database. Cluster
# spare_c53 lies in the east band, 12 um from the read-error logic of
# u_rd_inv. Every other name below is a cell of the released netlist.

proc net_of {inst pin} {
    set term [[[ord::get_db_block] findInst $inst] findITerm $pin]
    return [[$term getNet] getName]
}

# Existing signals
set cor_valid_n    [net_of {u_rd_inv.cor_valid_q$_SDFF_PN0_} QN]
set cor_first_n    [net_of {u_rd_inv.cor_first_q$_DFF_P_} QN]
set segment_open_n [net_of {u_rd_inv.segment_open_q$_SDFFE_PN0P_} QN]
set error_term     [net_of _88799_ Y]

# _88613_ ends the buffer tree of the synchronized core reset
# (core_rst_sync_n, high out of reset) at this corner of the block.
set core_run       [net_of _88613_ Y]

# cor_first and segment_open
eco_connect spare_c53_inv1 A $cor_first_n
eco_connect spare_c53_inv1 Y eco_cor_first
eco_connect spare_c53_inv2 A $segment_open_n
eco_connect spare_c53_inv2 Y eco_segment_open

# Run flag: set by a discarded beat, held until a segment opens
eco_connect spare_c53_oai21 A1 $cor_valid_n
eco_connect spare_c53_oai21 A2 eco_cor_first
eco_connect spare_c53_oai21 B  eco_discard_seen_n
eco_connect spare_c53_oai21 Y  eco_run_term
eco_connect spare_c53_nand2 A  $core_run
eco_connect spare_c53_nand2 B  eco_run_term
eco_connect spare_c53_nand2 Y  eco_run_held_n
eco_connect spare_c53_nor2  A  eco_run_held_n
eco_connect spare_c53_nor2  B  eco_segment_open
eco_connect spare_c53_nor2  Y  eco_discard_seen_next
eco_connect spare_c53_dff   D  eco_discard_seen_next
eco_connect spare_c53_dff   QN eco_discard_seen_n

# Read error only on the first beat of a run. The term goes through the
# multiplexer ahead of its buffer, which keeps driving the long wire to
# u_rd_inv.read_error_q.
eco_connect spare_c53_ao22 A1 $error_term
eco_connect spare_c53_ao22 B1 $error_term
eco_connect spare_c53_ao22 A2 eco_discard_seen_n
eco_connect spare_c53_ao22 B2 eco_segment_open
eco_connect spare_c53_ao22 Y  eco_read_error_next
eco_connect _88800_ A eco_read_error_next

# On the routed database of release 1.2 the router found no access point for
# this scan-enable pin while the touched nets were routed among the old wires
# (DRT-1231), so the net is routed again with the change.
set scan_enable_net [net_of {g_lane\[5\].u_acs.decision_q\[0\]$_SDFF_PP0_} SE]
eco_connect {g_lane\[5\].u_acs.decision_q\[0\]$_SDFF_PP0_} SE $scan_enable_net
