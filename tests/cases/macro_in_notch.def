VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oswego_zcp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 3060000 ) ( 1834940 3060000 ) ( 1834940 1683680 ) ( 3058540 1683680 ) ( 3058540 0 ) ;

COMPONENTS 14 ;
    - u_hole_map/u_bits0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1622420 74160 ) FS ;
    - u_hole_map/u_bits1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2100000 2200000 ) FS ;
    - u_staging/g_bank\[0\].u_sram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 997100 ) FS ;
    - u_staging/g_bank\[1\].u_sram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 609960 997100 ) FS ;
    - u_staging/g_bank\[2\].u_sram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 1459400 ) N ;
    - u_staging/g_bank\[3\].u_sram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 609960 1459400 ) N ;
    - u_staging/g_bank\[4\].u_sram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 1921700 ) FS ;
    - u_staging/g_bank\[5\].u_sram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 609960 1921700 ) FS ;
    - u_staging/g_bank\[6\].u_sram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 2384000 ) N ;
    - u_staging/g_bank\[7\].u_sram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 609960 2384000 ) N ;
    - u_xlate_cache/u_data0/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 72500 ) FS ;
    - u_xlate_cache/u_data1/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 609960 72500 ) FS ;
    - u_xlate_cache/u_tag0/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 70120 534800 ) N ;
    - u_xlate_cache/u_tag1/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 609960 534800 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 1315370 0 ) N ;
    - evt_valid + NET evt_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -70 -245 ) ( 70 245 ) + FIXED ( 1611150 0 ) N ;
    - m_axi_wr_wvalid + NET m_axi_wr_wvalid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 0 3026340 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 1834940 1708500 ) N ;
END PINS
END DESIGN
