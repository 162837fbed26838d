VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phys_die_wider ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2546000 2546000 ) ;
ROW row_first CoreSite 380640 378000 N DO 3676 BY 1 STEP 480 0 ;
ROW row_last CoreSite 380640 2139480 N DO 3676 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_table RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 400320 400680 ) N ;
- u_flop sg13g2_dfrbp_1 + PLACED ( 1000320 1000440 ) N ;
- u_buffer sg13g2_buf_4 + PLACED ( 1010400 1000440 ) N ;
END COMPONENTS
END DESIGN
