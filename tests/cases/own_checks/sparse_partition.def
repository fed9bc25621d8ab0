VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN core_router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1929600 1115100 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1103760 FS DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_tag_lookup.u_bank0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 900000 ) N ;
    - u_tag_lookup.u_bank1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 600000 ) FS ;
    - u_source_lookup.u_table RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 300000 ) N ;
    - u_spike_input.head_reg sg13g2_dfrbpq_1 + PLACED ( 1000000 3780 ) N ;
END COMPONENTS
END DESIGN
