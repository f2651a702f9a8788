# Top placement with the partitions 1,500 um apart, 500 um channels
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN readout_router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600320 5620140 ) ;
ROW ROW_SOUTH CoreSite 10080 11340 N DO 3300 BY 1 STEP 480 0 ;
ROW ROW_NORTH CoreSite 10080 5600340 N DO 3300 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_lane0.u_map_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 3999960 ) W ;
    - u_lane1.u_map_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 899640 ) W ;
    - u_station0 station_queue + FIXED ( 410400 4511340 ) N ;
    - u_station1 station_queue + FIXED ( 410400 3011340 ) N ;
    - u_station2 station_queue + FIXED ( 410400 1511340 ) N ;
    - u_station3 station_queue + FIXED ( 410400 11340 ) N ;
    - u_filter_cell_0 sg13g2_buf_1 + PLACED ( 250080 2499840 ) N ;
    - u_filter_cell_1 sg13g2_buf_1 + PLACED ( 250560 2499840 ) N ;
    - u_filter_cell_2 sg13g2_nand2_1 + PLACED ( 251040 2499840 ) N ;
    - u_regs_cell_0 sg13g2_buf_1 + PLACED ( 300000 400680 ) N ;
    - u_regs_cell_1 sg13g2_inv_1 + PLACED ( 300480 400680 ) N ;
END COMPONENTS
END DESIGN
