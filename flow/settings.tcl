# ----------------------------------------------------------------------------
# settings.tcl : flow variables by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

set design_top      shp_top
set design_lanes    8
set rtl_dir         [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set build_dir       [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/shp"}]
set report_dir      $build_dir/reports
set lib_dir         $build_dir/lib
set thread_count    8

set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master    fakeram_256x128
set macro_lef       $platform_dir/lef/$macro_master.lef
set macro_lib       $platform_dir/lib/NLDM/$macro_master.lib

# Cell flavours by Liberty tag: LVT first (flops, clock gates, buffers), SLVT for
# critical paths, RVT off them.
set flavours        {L SL R}
set flavour_names   {L LVT SL SLVT R RVT}
set base_flavour    L

# Corners by Liberty tag: SS judges setup, FF joins it for hold.
set corners         {slow SS fast FF}

# Liberty groups and their release dates, as the file names give them.
set lib_groups      {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_func        constraints/func.sdc
set sdc_shift       constraints/shift.sdc

# The layout is closed at the 1.1 GHz grade and also signed off at 1.0 GHz.
set core_period_ps  909

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC's delay target for the branch-cost lookup is the logic's share of the
# 909 ps period at SS: less clock-to-output (65), setup (45), uncertainty
# (30), the derated clock tree (40) and the wires and buffers that placement
# adds (about 120). The rest of the logic meets the period with the full
# target, which maps it for area.
set synth_fast_registers {*.u_bmu.coded_cost_q*}
set synth_fast_delay_ps  600
set synth_delay_ps       $core_period_ps
set synth_driver    BUFx2_ASAP7_75t_L
set synth_load_ff   3.898
set synth_tie_high  {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low   {TIELOx1_ASAP7_75t_L L}
set synth_buffer    {BUFx2_ASAP7_75t_L A Y}

# Fractional drives and the xp gates stay out, as in the platform. DFFHQx4 has
# no scan twin, so every flop maps to DFFHQN.
set dont_use_synth  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flop_map   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains     {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 fab_clk}

# The first stage of a synchronizer must never end a chain, because its output
# would then also drive a port.
set scan_no_end     {*stage1_q*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the RTL: the core that 54 % starting utilization and an
# aspect of 1.4 gave the netlist at the freeze. A later netlist keeps it.
set core_width       138.24
set core_height      193.32
set core_margin      1.08
set core_utilization 0.54
set core_aspect      1.4
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054

# Macro columns, in um from the core's west edge: the west data column at
# band_west, the east data column band_channel further on, the survivor column
# band_east short of the east edge. The halo is a keep-out for cells, and the
# rows that it leaves beside a macro must be at least min_row_width wide.
set macro_halo_x     1.5
set macro_halo_y     2.0
set band_west        16.0
set band_channel     17.28
set band_east        16.0
set min_row_width    14.0

# instance          column     edge   pins face
set macro_places {
    u_data0.u_macro  data_west  south  east
    u_data1.u_macro  data_west  north  east
    u_data2.u_macro  data_east  south  west
    u_data3.u_macro  data_east  north  west
    u_surv0.u_macro  survivor   south  east
    u_surv1.u_macro  survivor   north  east
}

# Pins by edge: ports by pattern, edge, span along the edge in um from the
# die's south-west corner (empty for the whole edge, acs for the band of the
# ACS lanes).
set pin_hor_layer    M4
set pin_ver_layer    M5
set pin_sides {
    wr_*        west   {}
    usr_*       west   {}
    shp_*       east   {}
    cor_*       east   {}
    h*          north  {0 66}
    fab_clk     north  {0 66}
    fab_rst_n   north  {0 66}
    core_clk    south  acs
    core_rst_n  south  {}
    scan_*      south  {}
}

# The pins themselves are those of release 1.0.1, written out by
# scripts/pin_freeze.tcl.
set pin_places       flow/pins.tcl

set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25
set tie_separation   0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_pin_layer    M9

# layer  width  spacing  pitch  offset
set pdn_straps {
    M5   0.120  0.072   5.400  0.300
    M6   0.288  0.096   5.400  0.513
    M7   0.544  0.544  10.800  1.000
    M8   1.600  1.600  21.600  2.000
    M9   1.600  1.600  21.600  2.000
}

# The deck's via spacing above M6 needs explicit cut pitches.
set pdn_cut_pitch {
    M6 M7 {0.08 0.08}
    M8 M9 {0.114 0.114}
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set pdn_layer_rc    {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_routing_layer        M2
set max_routing_layer        M7
set min_clock_routing_layer  M4
set routing_adjustment       0.25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.62

# The east port registers, their port buffers and hold buffers sit in a fence
# of this width along the east edge, each in the row of its pin.
set east_port_patterns {cor_* shp_*}
set east_port_strip  3.24
set centred_registers {u_core_reset_sync.stage1_q* u_core_reset_sync.stage2_q*}
set reset_launch_register u_core_reset_sync.stage2_q*

set setup_margin_ps  20
set max_utilization  80
set slvt_share_limit 0.28

# Sequential and clock cells stay LVT during repair.
set dont_use_place  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* *DFF*_SL *DFF*_R SDF*_SL SDF*_R ICG*_SL ICG*_R}

# Pipeline stages for the timing report: stage name and endpoint pin patterns,
# first match wins. Port registers are named after their ports.
set report_stages {
    fill            {*u_isf*}
    write_port      {u_wr_if* wr_*}
    data_banks      {u_data?.u_macro/*}
    survivor_banks  {u_surv?.u_macro/*}
    bank_channel    {u_bank_ctl*}
    branch_cost     {*u_bmu*}
    acs             {*u_acs*}
    traceback       {*u_tbu*}
    east_port       {u_sh_out* shp_*}
    syndrome        {*u_sf*}
    read_inverse    {u_rd_inv* usr_*}
    ahb             {u_ahb_regs*}
    crossing        {u_cfg_cdc*}
    config          {u_cfg.*}
    resets          {*reset*}
}
