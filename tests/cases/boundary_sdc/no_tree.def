VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN boundary_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 2 ;
- input_q sg13g2_dfrbpq_1 + PLACED ( 10000 15120 ) N ;
- output_q sg13g2_dfrbpq_1 + PLACED ( 40000 15120 ) N ;
END COMPONENTS
PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 30000 0 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 1000 30000 ) S ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 59000 30000 ) S ;
END PINS
NETS 4 ;
- clk_core ( PIN clk_core ) ( input_q CLK ) ( output_q CLK ) + USE CLOCK ;
- data_in ( PIN data_in ) ( input_q D ) + USE SIGNAL ;
- data_q ( input_q Q ) ( output_q D ) + USE SIGNAL ;
- data_out ( PIN data_out ) ( output_q Q ) + USE SIGNAL ;
END NETS
END DESIGN
