set design plb
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set grade_dir build/grade
set synth_dir build/synth
set flow_dir build/flow
set thread_count 8
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICG*}

set synth_cell_area 10429.0
set cell_growth 1.35
set owner_macro {16.72 84.0}
set park_macro {16.72 42.0}
set counter_macro {8.36 33.6}
set macro_area [expr {8 * 16.72 * 84.0 + 4 * 16.72 * 42.0 + 8 * 8.36 * 33.6}]
set keepout_side 35.0
set utilization 0.62
set aspect_ratio 1.25
set height_step 2.16
set width_step 0.432
set core_area [expr {($synth_cell_area * $cell_growth + $macro_area) / $utilization + $keepout_side * $keepout_side}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $height_step) * $height_step}]
set core_width [expr {round($core_height * $aspect_ratio / $width_step) * $width_step}]
set core_margin 2.16
set site asap7sc7p5t

set west_strip 14.0
set owner_channel 14.0
set park_channel 10.0
set clock_gap 10.0
set counter_channel 10.0
set macro_halo 5.0
set keepout_east_offset 30.0
set keepout_route_layers {M1 M2 M3 M4}

set west_pin_layer M4
set east_pin_layer M4
set north_pin_layer M5
set south_pin_layer M5
set pin_length 0.24

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 10.8 1.2}
set m7_strap {0.544 0.2 21.6 1.0}
set m8_strap {1.6 1.0 10.8 2.0}
set m9_strap {1.6 1.0 10.8 2.0}
set sram_m5_strap {0.216 0.072 4.0 2.0}
set regfile_m5_strap {0.216 0.072 2.0 0.9}
set macro_m7_strap {0.544 0.2 8.36 3.5}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_skip_patterns {u_core_reset.* u_ring_reset.* *sync.meta*}
set core_chains 7
set ring_chain 7

set test_inputs {scan_en test_mode}
set place_density 0.70

set spare_full_mix {
    flop SDFHx1_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_L 4
    nand2 NAND2x1_ASAP7_75t_L 3
    nor2 NOR2x1_ASAP7_75t_L 3
    ao32 AO32x1_ASAP7_75t_L 2
    oai22 OAI22x1_ASAP7_75t_L 2
    ao221 AO221x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
    fastbuf BUFx2_ASAP7_75t_SL 2
    fastinv INVx2_ASAP7_75t_SL 2
    tielo TIELOx1_ASAP7_75t_L 2
    tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_small_mix {
    flop SDFHx1_ASAP7_75t_L 1
    inv INVx1_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    ao32 AO32x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    fastbuf BUFx2_ASAP7_75t_SL 1
    fastinv INVx2_ASAP7_75t_SL 1
    tielo TIELOx1_ASAP7_75t_L 1
    tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_full_rows 3
set spare_small_rows 2
set spare_small_channel 12.0
set spare_reach 20.0
set spare_reach_margin 0.5
set spare_gate_clearance 1.0
set spare_pin_clearance 1.0
set spare_keepout_gap 0.5
set spare_search_sites 40
set spare_search_rows 8
set spare_tie_limit 24
set spare_cluster_span 6.0
set spare_full_clusters 78
set spare_small_clusters 12
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 10

set cts_max_skew 45
set cts_buffer_distance 55
set repair_hold_margin 5

set eco_hold_margin 5
set eco_rounds 3

set pin_edge_strip 0.1
