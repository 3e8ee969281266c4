VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 136000 78000 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 23780 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20000 27560 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20000 31340 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20000 35120 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20000 38900 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20000 42680 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20000 46460 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20000 50240 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20000 54020 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_flop_0 sg13g2_dfrbpq_1 + PLACED ( 20000 20000 ) N ;
    - u_flop_1 sg13g2_dfrbpq_1 + PLACED ( 32000 23780 ) N ;
    - u_flop_2 sg13g2_dfrbpq_1 + PLACED ( 44000 27560 ) N ;
    - u_flop_3 sg13g2_dfrbpq_1 + PLACED ( 56000 31340 ) N ;
    - u_flop_4 sg13g2_dfrbpq_1 + PLACED ( 68000 35120 ) N ;
    - u_flop_5 sg13g2_dfrbpq_1 + PLACED ( 80000 38900 ) N ;
    - u_decap_0 sg13g2_decap_8 + PLACED ( 20000 71000 ) N ;
END COMPONENTS
END DESIGN
