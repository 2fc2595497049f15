# ----------------------------------------------------------------------------
# spare_cells.tcl : spare cluster content and spread
# ----------------------------------------------------------------------------

# Clusters are spread so that every point of the standard-cell area lies
# within spare_radius_um (Manhattan) of a cluster centre, counted on a grid of
# spare_grid_um, and every register within spare_register_um. The 4 um left
# to the 20 um reach that the release asks for covers the cluster's extent and
# legalization: with 3 um, a cluster's XOR2 ended 20.47 um from an east port
# register in run r16. Inputs go to the cluster's own tie cells, gate outputs
# stay open, and the flop is clocked by the clock of most registers around it.
set spare_prefix      spare_
set spare_radius_um   18.0
set spare_register_um 16.0
set spare_grid_um     2.0

# name   master    inputs tied to
set spare_cells {
    inv1   INVx1     lo
    inv2   INVx2     lo
    buf2   BUFx2     lo
    buf4   BUFx4f    lo
    nand2  NAND2x1   hi
    nor2   NOR2x1    lo
    aoi21  AOI21x1   lo
    oai21  OAI21x1   hi
    ao21   AO21x1    lo
    ao22   AO22x1    hi
    xor2   XOR2x2    hi
    xnor2  XNOR2x2   hi
    dff    SDFHx1    lo
    tielo  TIELOx1   -
    tiehi  TIEHIx1   -
}
