VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN close_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 20000 100000 ) ( 380000 100000 )
      NEW TopMetal2 4800 + SHAPE STRIPE ( 50000 111400 ) ( 250000 111400 )
      NEW TopMetal2 4800 + SHAPE STRIPE ( 300000 111400 ) ( 340000 111400 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 4800 + SHAPE STRIPE ( 50000 300000 ) ( 350000 300000 )
      NEW TopMetal2 4800 + SHAPE STRIPE ( 50000 307000 ) ( 350000 307000 ) ;
END SPECIALNETS
END DESIGN
