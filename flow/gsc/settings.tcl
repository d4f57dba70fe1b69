# Chip level settings

# Paths
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set build_dir [setting_from_env GSC_BUILD build/gsc]
set netlist [setting_from_env GSC_NETLIST $build_dir/synth.v]
set ecu_views [setting_from_env ECU_VIEWS build/ecu/views]
set ecu_lef $ecu_views/ecu.lef
set ecu_synth_report [setting_from_env ECU_SYNTH_REPORT build/ecu/synth.rpt]
set ecu_scan_report [setting_from_env ECU_SCAN_REPORT build/ecu/scan_chains.txt]
set io_corners {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C fast_1p32V_m40C fast_1p32V_3p6V_m40C}
set sram_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_1024x16_c2_bm_bist
}
set lefs [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef]
foreach master $sram_masters { lappend lefs $platform/lef/$master.lef }
lappend lefs $ecu_lef

# Liberty of one corner
# The SRAMs' Liberty comes from the PDK, since the platform's copies give the read data's capacitance limit in farads.
proc corner_libs {corner} {
    global platform sram_views sram_masters ecu_views io_corners
    set io [dict get $io_corners $corner]
    set libs [list $platform/lib/sg13g2_stdcell_$corner.lib $platform/lib/sg13g2_io_$io.lib]
    set sram_corner [string map {m40C m55C} $corner]
    foreach master $sram_masters { lappend libs $sram_views/lib/${master}_$sram_corner.lib }
    lappend libs $ecu_views/ecu_$corner.lib
    return $libs
}

# Find the one instance of a master
proc instance_of {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { return $inst }
    }
    error "no instance of $master"
}

# Die and core
# Fixed at RTL freeze from the routed chip of run 9: 483,224 um2 of chip cells, 394,109 um2 of SRAM and six tiles of
# 125,027 um2 (cells and bank) need sqrt(1,627,489 / 0.53) = 1,752 um at 53%, above the pad ring's 1,565 um and the
# macro row's 1,649 um.
set target_utilization 0.53
set core_side 1752.0
set sealring_offset 70.0
set bondpad_size 70.0
set io_length 180.0
set core_margin 17.5
set io_offset [expr {$sealring_offset + $bondpad_size}]
set core_offset [expr {$io_offset + $io_length + $core_margin}]
set die_side [expr {$core_side + 2 * $core_offset}]
set site CoreSite
set site_width 0.48
set row_height 3.78

# Pinout, pin 1 at the north end of the west side, counter-clockwise
set pinout {
    ev_d[15] ev_d[14] ev_d[13] ev_d[12] ev_d[11] ev_d[10] ev_d[9] ev_d[8] ev_frame ev_clk
    VDD ev_valid ev_d[7] ev_d[6] ev_d[5] ev_d[4] ev_d[3] ev_d[2] ev_d[1] ev_d[0]
    clk VSS VDD rst_n test_mode scan_en IOVSS IOVDD VSS drop_sync
    stream_rdy VDD VSS fault IOVSS IOVDD VDD VSS VDD VSS
    VSS VDD VSS VDD VSS VDD IOVSS IOVDD chg_dir[1] chg_dir[0]
    chg_code[7] chg_code[6] chg_code[5] chg_code[4] chg_clk chg_strobe chg_code[3] chg_code[2] chg_code[1] chg_code[0]
    res_d[15] res_d[14] res_d[13] res_d[12] res_d[11] res_d[10] res_d[9] res_d[8] res_clk IOVDD
    IOVSS res_valid res_d[7] res_d[6] res_d[5] res_d[4] res_d[3] res_d[2] res_d[1] res_d[0]
}
set supply_pads {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Macro plan, in core coordinates (um)
# Keep a gutter between the west column and the west pads for the nets of the pads beside u_seg and u_cmat.
set west_gutter_min 40.0
set sram_halo 40.0
set seg_band 200.0
# Leave room for the u_cmat read flops between the u_cmat and u_ring halos
set cmat_flop_room 20.0
set spine_min_width 40.0
set spine_max_density 30.0
set west_edge_strip 60.0
set west_edge_density 25.0
set orientation {seg MX cmat R0 ring R0 ecu R0}

# Soft region guides: the region and the cells of each, by name
set guides {
    u_evin   {band_west {u_core.u_evin.*}}
    u_cfg    {band {u_core.u_cfg.*}}
    u_comp   {band {u_core.u_comp.*}}
    u_xform  {band {u_core.u_xform.*}}
    u_gfold  {spine_middle {u_core.u_gfold.*}}
    u_gtree  {spine_middle {u_core.u_gtree.*}}
    u_dropt  {north_east {u_core.u_dropt.*}}
    u_resout {north_edge {u_core.u_resout.* core_res_*}}
    charge   {charge_strip {core_chg_*}}
}
set guide_margin 20.0

# Power grid
set pdn_ring_width 5.0
set pdn_ring_spacing 2.0
set pdn_ring_offset 4.5
set pdn_metal5_width 2.2
set pdn_metal5_pitch 18.9
set pdn_top_width 2.2
set pdn_top_pitch 75.6

# Scan chains, south to north
# Two chains take two tiles and two take one, so that the chip's flops fill
# them to within a few flops of each other.
set scan_tiles_per_chain {2 1 1 2}
set scan_column_width 50.0

# Placement and the congestion look
set place_density 0.60
set max_displacement {1000 500}
set setup_margin 0.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_fanout_limit 100

# Clock tree
# The kit's fanout limit of 8 binds the leaves. The trunk from the clock pad
# to the hub has a buf_16 every 700 um, since the wire's delay is small
# against the buffer's. tile_insertion is the tile's own tree from its pin
# to its flops (at slow, and at fast for the budget report), and ev_route_lead
# how much closer routing brought the input domain's flops to the rest in
# shift than the placement estimate put them (run 13, slow).
set trunk_buffer sg13g2_buf_16
set trunk_spacing 700.0
set clock_wire_limit 800
set tile_buffer sg13g2_buf_16
set tile_buffer_delay 0.12
set tile_insertion 1.3
set tile_insertion_fast 0.55
set ev_route_lead 0.16
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 500
set tree_displacement {300 150}
set hold_margin 0.03

# Routing
# Setup is repaired with a margin on the global routes, since the extracted routes time slower.
set diode_cell sg13g2_antennanp
set sram_pin_buffer sg13g2_buf_4
set sram_pin_reach 100
set sram_pin_keepout 4.0
set route_setup_margin 0.1
set rcx_rules $platform/rcx_patterns.rules

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set func_sdc constraints/gsc_func.sdc
set shift_sdc constraints/gsc_shift.sdc
