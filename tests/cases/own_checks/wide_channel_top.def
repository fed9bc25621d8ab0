VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pleione_er ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2705040 2680200 ) ;
COMPONENTS 5 ;
    - u_core0 core_router + FIXED ( 15000 1550100 ) N ;
    - u_core1 core_router + FIXED ( 1382520 1550100 ) FN ;
    - u_core2 core_router + FIXED ( 15000 15000 ) FS ;
    - u_core3 core_router + FIXED ( 1382520 15000 ) S ;
    - u_ingress_lookup.u_table.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 566400 1208640 ) N ;
END COMPONENTS
END DESIGN
