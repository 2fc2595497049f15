# ----------------------------------------------------------------------------
# change.tcl : one error per run of discarded beats
# ----------------------------------------------------------------------------
#
# Sourced by flow/metal_eco.tcl on the released routed database of release
# 1.3. The spares come from the cluster nearest the read-error register of
# u_rd_inv. Every other name below is a cell of the released netlist.

proc net_of {inst pin} {
    set term [[[ord::get_db_block] findInst $inst] findITerm $pin]
    return [[$term getNet] getName]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest spare cluster on the core clock
set block    [ord::get_db_block]
set register [$block findInst {u_rd_inv.read_error_q$_SDFF_PN0_}]
lassign [centre_of $register] register_x register_y
set cluster  ""
set distance 1e30
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_dff$} [$inst getName] -> name]} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] core_clk] < 0} {
        continue
    }
    lassign [centre_of $inst] x y
    set length [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$length < $distance} {
        set distance $length
        set cluster  $name
    }
}
if {$cluster eq ""} {
    error "no spare cluster on core_clk"
}
puts "ECO change: cluster $cluster, [format %.1f [expr {$distance / 1000.0}]] um from the read-error register"

# Existing signals
set cor_valid_n    [net_of {u_rd_inv.cor_valid_q$_SDFF_PN0_} QN]
set cor_first_n    [net_of {u_rd_inv.cor_first_q$_DFF_P_} QN]
set segment_open_n [net_of {u_rd_inv.segment_open_q$_SDFFE_PN0P_} QN]

# _76230_ gives the read-error term with the reset applied, and pin A of
# _76228_ the synchronized core reset (high out of reset) at this register.
set error_term     [net_of _76230_ Y]
set core_run       [net_of _76228_ A]

# cor_first and segment_open
eco_connect ${cluster}_inv1 A $cor_first_n
eco_connect ${cluster}_inv1 Y eco_cor_first
eco_connect ${cluster}_inv2 A $segment_open_n
eco_connect ${cluster}_inv2 Y eco_segment_open

# Run flag: set by a discarded beat, held until a segment opens
eco_connect ${cluster}_oai21 A1 $cor_valid_n
eco_connect ${cluster}_oai21 A2 eco_cor_first
eco_connect ${cluster}_oai21 B  eco_discard_seen_n
eco_connect ${cluster}_oai21 Y  eco_run_term
eco_connect ${cluster}_nand2 A  $core_run
eco_connect ${cluster}_nand2 B  eco_run_term
eco_connect ${cluster}_nand2 Y  eco_run_held_n
eco_connect ${cluster}_nor2  A  eco_run_held_n
eco_connect ${cluster}_nor2  B  eco_segment_open
eco_connect ${cluster}_nor2  Y  eco_discard_seen_next
eco_connect ${cluster}_dff   D  eco_discard_seen_next
eco_connect ${cluster}_dff   QN eco_discard_seen_n

# Read error only on the first beat of a run
eco_connect ${cluster}_ao22 A1 $error_term
eco_connect ${cluster}_ao22 B1 $error_term
eco_connect ${cluster}_ao22 A2 eco_discard_seen_n
eco_connect ${cluster}_ao22 B2 eco_segment_open
eco_connect ${cluster}_ao22 Y  eco_read_error_next
eco_connect {u_rd_inv.read_error_q$_SDFF_PN0_} D eco_read_error_next
