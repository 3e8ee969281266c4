VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 120000 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 23780 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20000 27560 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20000 31340 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20000 35120 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20000 38900 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20000 42680 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20000 46460 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20000 50240 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20000 54020 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20000 57800 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20000 61580 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 20000 65360 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 20000 69140 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 20000 72920 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 20000 76700 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 20000 80480 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 20000 84260 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 20000 88040 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 20000 91820 FS DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - spare_0_tie sg13g2_tielo + PLACED ( 60000 39000 ) N ;
    - spare_0_nand2_2 sg13g2_nand2_2 + PLACED ( 64800 39000 ) N ;
    - spare_0_nor2_2 sg13g2_nor2_2 + PLACED ( 69600 39000 ) N ;
    - spare_0_inv_2 sg13g2_inv_2 + PLACED ( 74400 39000 ) N ;
    - spare_0_mux2_1 sg13g2_mux2_1 + PLACED ( 79200 39000 ) N ;
    - spare_0_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 84000 39000 ) N ;
    - spare_1_tie sg13g2_tielo + PLACED ( 60000 77000 ) N ;
    - spare_1_nand2_2 sg13g2_nand2_2 + PLACED ( 64800 77000 ) N ;
    - spare_1_nor2_2 sg13g2_nor2_2 + PLACED ( 69600 77000 ) N ;
    - spare_1_inv_2 sg13g2_inv_2 + PLACED ( 74400 77000 ) N ;
    - spare_1_mux2_1 sg13g2_mux2_1 + PLACED ( 79200 77000 ) N ;
    - spare_1_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 84000 77000 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_low ( spare_0_tie L_LO ) ( spare_0_nand2_2 A ) ( spare_0_nand2_2 B ) ( spare_0_nor2_2 A ) ( spare_0_nor2_2 B ) ( spare_0_inv_2 A ) ( spare_0_mux2_1 A0 ) ( spare_0_mux2_1 A1 ) ( spare_0_mux2_1 S ) ( spare_0_sdfrbpq_1 D ) ( spare_0_sdfrbpq_1 RESET_B ) ( spare_0_sdfrbpq_1 SCD ) ( spare_0_sdfrbpq_1 SCE ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L_LO ) ( spare_1_nand2_2 A ) ( spare_1_nand2_2 B ) ( spare_1_nor2_2 A ) ( spare_1_nor2_2 B ) ( spare_1_inv_2 A ) ( spare_1_mux2_1 A0 ) ( spare_1_mux2_1 A1 ) ( spare_1_sdfrbpq_1 D ) ( spare_1_sdfrbpq_1 RESET_B ) ( spare_1_sdfrbpq_1 SCD ) ( spare_1_sdfrbpq_1 SCE ) + USE SIGNAL ;
    - clk ( spare_0_sdfrbpq_1 CLK ) ( spare_1_sdfrbpq_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
