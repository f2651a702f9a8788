# Station queue settings

set design station_queue
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}

# Floorplan
#
# Tree, repair and hold buffers add 15 to 20% of cell area by the final database, whose target is
# 52%, so the first placement is sized at 44% of the core less the macros and their halos.
set target_utilization 0.44
set utilization_tolerance 0.03
set aspect_ratio 1.0
set core_margin_x 11.52
set core_margin_y 11.34
set site CoreSite
set macro_halo 20.0
set north_macro_orientation R0
set south_macro_orientation MX
set west_pins {core_clk core_rst_n in_req[*] in_valid busy drop[*] scan_en test_mode scan_in[0] scan_out[0]}
set east_pins {rd_clk rd_rst_n st_req[*] st_valid st_ready st_xoff[*] rd_busy scan_in[1] scan_out[1]}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set routing_layers Metal1-Metal5

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_spacing 4.0
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 6.0

# Placement
set placement_density 0.60

# Scan
set scan_band_height 20.0
set flop_master sg13g2_dfrbp_1
set scan_master sg13g2_sdfrbp_1
set scan_chains {
    0 core_clk
    1 rd_clk
}
