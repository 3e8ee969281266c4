VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN easelo_rnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 2 ;
    - via1_2_1440_440_1_3_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 3  ;
    - via6_7_10000_10000_5_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 630  + ROWCOL 5 5  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 50000 90000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 90000 20000 )
      NEW Metal2 1440 + SHAPE STRIPE ( 50000 19000 ) ( 50000 60000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 20000 ) via1_2_1440_440_1_3_410_410
      NEW TopMetal1 10000 + SHAPE STRIPE ( 50000 60000 ) ( 50000 90000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 40000 80000 ) ( 60000 80000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 80000 ) via6_7_10000_10000_5_5_1960_1960 ;
END SPECIALNETS
END DESIGN
