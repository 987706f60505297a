VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
- topvia1_2cut
  + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 )
  + RECT TopVia1 ( -710 -210 ) ( -290 210 )
  + RECT TopVia1 ( 290 -210 ) ( 710 210 )
  + RECT TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) ;
END VIAS
PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal1 ( -2500 -1000 ) ( 2500 1000 ) + FIXED ( 97500 50000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD
  + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
    NEW TopMetal1 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
    NEW Metal5 0 + SHAPE STRIPE ( 10000 50000 ) topvia1_2cut
  + USE POWER ;
END SPECIALNETS
END DESIGN
