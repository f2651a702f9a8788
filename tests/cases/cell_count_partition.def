# Partition with its two queue SRAMs and a few cells, for a top that has lost two map SRAMs
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN station_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1084800 1081080 ) ;
COMPONENTS 6 ;
    - g_writer[0].u_ram.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20160 20160 ) N ;
    - g_writer[1].u_ram.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20160 540540 ) N ;
    - u_reader_cell_0 sg13g2_buf_1 + PLACED ( 600000 400680 ) N ;
    - u_reader_cell_1 sg13g2_tielo + PLACED ( 600480 400680 ) N ;
    - u_reader_cell_2 sg13g2_nand2_1 + PLACED ( 600960 400680 ) N ;
    - u_reader_fill_0 sg13g2_fill_1 + PLACED ( 601440 400680 ) N ;
END COMPONENTS
END DESIGN
