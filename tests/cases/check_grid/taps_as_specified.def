VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
PINS 10 ;
- VDD.north_10 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal2 ( -16000 -10000 ) ( 16000 0 ) + FIXED ( 150000 1000000 ) N ;
- VSS.north_30 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER TopMetal2 ( -16000 -10000 ) ( 16000 0 ) + FIXED ( 450000 1000000 ) N ;
- VDD.north_50 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal2 ( -16000 -10000 ) ( 16000 0 ) + FIXED ( 750000 1000000 ) N ;
- VSS.north_70 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER TopMetal2 ( -16000 -10000 ) ( 16000 0 ) + FIXED ( 1050000 1000000 ) N ;
- VDD.north_90 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal2 ( -16000 -10000 ) ( 16000 0 ) + FIXED ( 1350000 1000000 ) N ;
- VSS.south_10 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER TopMetal2 ( -16000 0 ) ( 16000 10000 ) + FIXED ( 150000 0 ) N ;
- VDD.south_30 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal2 ( -16000 0 ) ( 16000 10000 ) + FIXED ( 450000 0 ) N ;
- VSS.south_50 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER TopMetal2 ( -16000 0 ) ( 16000 10000 ) + FIXED ( 750000 0 ) N ;
- VDD.south_70 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal2 ( -16000 0 ) ( 16000 10000 ) + FIXED ( 1050000 0 ) N ;
- VSS.south_90 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER TopMetal2 ( -16000 0 ) ( 16000 10000 ) + FIXED ( 1350000 0 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 140000 0 ) ( * 1000000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 440000 0 ) ( * 1000000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 740000 0 ) ( * 1000000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 1040000 0 ) ( * 1000000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 1340000 0 ) ( * 1000000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 0 490000 ) ( 1500000 * )
    NEW Metal5 2000 + SHAPE STRIPE ( 0 300000 ) ( 1500000 * )
    NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 100170 ) ( 1500000 * )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 160000 0 ) ( * 1000000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 460000 0 ) ( * 1000000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 760000 0 ) ( * 1000000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 1060000 0 ) ( * 1000000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 1360000 0 ) ( * 1000000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 0 510000 ) ( 1500000 * )
    NEW Metal5 2000 + SHAPE STRIPE ( 0 320000 ) ( 1500000 * )
    NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 103950 ) ( 1500000 * )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
