VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_decap ;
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
COMPONENTS 72 ;
    - u_flop_0 sg13g2_dfrbpq_1 + PLACED ( 20000 20000 ) N ;
    - u_flop_1 sg13g2_dfrbpq_1 + PLACED ( 32000 20000 ) N ;
    - u_flop_2 sg13g2_dfrbpq_1 + PLACED ( 44000 20000 ) N ;
    - u_flop_3 sg13g2_dfrbpq_1 + PLACED ( 56000 20000 ) N ;
    - u_flop_4 sg13g2_dfrbpq_1 + PLACED ( 68000 20000 ) N ;
    - u_flop_5 sg13g2_dfrbpq_1 + PLACED ( 80000 20000 ) N ;
    - u_flop_6 sg13g2_dfrbpq_1 + PLACED ( 92000 20000 ) N ;
    - u_flop_7 sg13g2_dfrbpq_1 + PLACED ( 20000 23780 ) N ;
    - u_flop_8 sg13g2_dfrbpq_1 + PLACED ( 32000 23780 ) N ;
    - u_flop_9 sg13g2_dfrbpq_1 + PLACED ( 44000 23780 ) N ;
    - u_flop_10 sg13g2_dfrbpq_1 + PLACED ( 56000 23780 ) N ;
    - u_flop_11 sg13g2_dfrbpq_1 + PLACED ( 68000 23780 ) N ;
    - u_flop_12 sg13g2_dfrbpq_1 + PLACED ( 80000 23780 ) N ;
    - u_flop_13 sg13g2_dfrbpq_1 + PLACED ( 92000 23780 ) N ;
    - u_flop_14 sg13g2_dfrbpq_1 + PLACED ( 20000 27560 ) N ;
    - u_flop_15 sg13g2_dfrbpq_1 + PLACED ( 32000 27560 ) N ;
    - u_flop_16 sg13g2_dfrbpq_1 + PLACED ( 44000 27560 ) N ;
    - u_flop_17 sg13g2_dfrbpq_1 + PLACED ( 56000 27560 ) N ;
    - u_flop_18 sg13g2_dfrbpq_1 + PLACED ( 68000 27560 ) N ;
    - u_flop_19 sg13g2_dfrbpq_1 + PLACED ( 80000 27560 ) N ;
    - u_flop_20 sg13g2_dfrbpq_1 + PLACED ( 92000 27560 ) N ;
    - u_flop_21 sg13g2_dfrbpq_1 + PLACED ( 20000 31340 ) N ;
    - u_flop_22 sg13g2_dfrbpq_1 + PLACED ( 32000 31340 ) N ;
    - u_flop_23 sg13g2_dfrbpq_1 + PLACED ( 44000 31340 ) N ;
    - u_flop_24 sg13g2_dfrbpq_1 + PLACED ( 56000 31340 ) N ;
    - u_flop_25 sg13g2_dfrbpq_1 + PLACED ( 68000 31340 ) N ;
    - u_flop_26 sg13g2_dfrbpq_1 + PLACED ( 80000 31340 ) N ;
    - u_flop_27 sg13g2_dfrbpq_1 + PLACED ( 92000 31340 ) N ;
    - u_flop_28 sg13g2_dfrbpq_1 + PLACED ( 20000 35120 ) N ;
    - u_flop_29 sg13g2_dfrbpq_1 + PLACED ( 32000 35120 ) N ;
    - u_flop_30 sg13g2_dfrbpq_1 + PLACED ( 44000 35120 ) N ;
    - u_flop_31 sg13g2_dfrbpq_1 + PLACED ( 56000 35120 ) N ;
    - u_flop_32 sg13g2_dfrbpq_1 + PLACED ( 68000 35120 ) N ;
    - u_flop_33 sg13g2_dfrbpq_1 + PLACED ( 80000 35120 ) N ;
    - u_flop_34 sg13g2_dfrbpq_1 + PLACED ( 92000 35120 ) N ;
    - u_flop_35 sg13g2_dfrbpq_1 + PLACED ( 20000 38900 ) N ;
    - u_flop_36 sg13g2_dfrbpq_1 + PLACED ( 32000 38900 ) N ;
    - u_flop_37 sg13g2_dfrbpq_1 + PLACED ( 44000 38900 ) N ;
    - u_flop_38 sg13g2_dfrbpq_1 + PLACED ( 56000 38900 ) N ;
    - u_flop_39 sg13g2_dfrbpq_1 + PLACED ( 68000 38900 ) N ;
    - u_flop_40 sg13g2_dfrbpq_1 + PLACED ( 80000 38900 ) N ;
    - u_flop_41 sg13g2_dfrbpq_1 + PLACED ( 92000 38900 ) N ;
    - u_flop_42 sg13g2_dfrbpq_1 + PLACED ( 20000 42680 ) N ;
    - u_flop_43 sg13g2_dfrbpq_1 + PLACED ( 32000 42680 ) N ;
    - u_flop_44 sg13g2_dfrbpq_1 + PLACED ( 44000 42680 ) N ;
    - u_flop_45 sg13g2_dfrbpq_1 + PLACED ( 56000 42680 ) N ;
    - u_flop_46 sg13g2_dfrbpq_1 + PLACED ( 68000 42680 ) N ;
    - u_flop_47 sg13g2_dfrbpq_1 + PLACED ( 80000 42680 ) N ;
    - u_flop_48 sg13g2_dfrbpq_1 + PLACED ( 92000 42680 ) N ;
    - u_flop_49 sg13g2_dfrbpq_1 + PLACED ( 20000 46460 ) N ;
    - u_flop_50 sg13g2_dfrbpq_1 + PLACED ( 32000 46460 ) N ;
    - u_flop_51 sg13g2_dfrbpq_1 + PLACED ( 44000 46460 ) N ;
    - u_flop_52 sg13g2_dfrbpq_1 + PLACED ( 56000 46460 ) N ;
    - u_flop_53 sg13g2_dfrbpq_1 + PLACED ( 68000 46460 ) N ;
    - u_flop_54 sg13g2_dfrbpq_1 + PLACED ( 80000 46460 ) N ;
    - u_flop_55 sg13g2_dfrbpq_1 + PLACED ( 92000 46460 ) N ;
    - u_flop_56 sg13g2_dfrbpq_1 + PLACED ( 20000 50240 ) N ;
    - u_flop_57 sg13g2_dfrbpq_1 + PLACED ( 32000 50240 ) N ;
    - u_flop_58 sg13g2_dfrbpq_1 + PLACED ( 44000 50240 ) N ;
    - u_flop_59 sg13g2_dfrbpq_1 + PLACED ( 56000 50240 ) N ;
    - u_flop_60 sg13g2_dfrbpq_1 + PLACED ( 68000 50240 ) N ;
    - u_flop_61 sg13g2_dfrbpq_1 + PLACED ( 80000 50240 ) N ;
    - u_flop_62 sg13g2_dfrbpq_1 + PLACED ( 92000 50240 ) N ;
    - u_flop_63 sg13g2_dfrbpq_1 + PLACED ( 20000 54020 ) N ;
    - u_flop_64 sg13g2_dfrbpq_1 + PLACED ( 32000 54020 ) N ;
    - u_flop_65 sg13g2_dfrbpq_1 + PLACED ( 44000 54020 ) N ;
    - u_flop_66 sg13g2_dfrbpq_1 + PLACED ( 56000 54020 ) N ;
    - u_flop_67 sg13g2_dfrbpq_1 + PLACED ( 68000 54020 ) N ;
    - u_flop_68 sg13g2_dfrbpq_1 + PLACED ( 80000 54020 ) N ;
    - u_flop_69 sg13g2_dfrbpq_1 + PLACED ( 92000 54020 ) N ;
    - u_decap_0 sg13g2_decap_4 + PLACED ( 20000 71000 ) N ;
    - u_fill_0 sg13g2_fill_8 + PLACED ( 30000 71000 ) N ;
END COMPONENTS
END DESIGN
