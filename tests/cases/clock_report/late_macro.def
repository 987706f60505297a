VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 400000 ) ;
COMPONENTS 14 ;
- u_store.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 10000 10000 ) N ;
- clock_root sg13g2_buf_8 + PLACED ( 400000 205000 ) N ;
- clock_macro sg13g2_buf_8 + PLACED ( 396000 12000 ) N ;
- clock_registers sg13g2_buf_8 + PLACED ( 404000 205000 ) N ;
- clock_registers_leaf sg13g2_buf_8 + PLACED ( 404000 209000 ) N ;
- u_store.u_sram.read_done sg13g2_dfrbpq_1 + PLACED ( 380000 210000 ) N ;
- u_store.u_sram.rdata_q_0 sg13g2_dfrbpq_1 + PLACED ( 390000 210000 ) N ;
- u_store.u_sram.rdata_q_1 sg13g2_dfrbpq_1 + PLACED ( 400000 210000 ) N ;
- u_store.u_sram.rdata_q_2 sg13g2_dfrbpq_1 + PLACED ( 410000 210000 ) N ;
- u_store.u_sram.rdata_q_3 sg13g2_dfrbpq_1 + PLACED ( 420000 210000 ) N ;
- clock_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 396000 16000 ) N ;
- clock_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 396000 20000 ) N ;
- clock_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 396000 24000 ) N ;
- clock_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 396000 28000 ) N ;
END COMPONENTS
PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 400000 0 ) N ;
END PINS
NETS 9 ;
- clk_core ( PIN clk_core ) ( clock_root A ) + USE CLOCK ;
- clock_trunk ( clock_root X ) ( clock_macro A ) ( clock_registers A ) + USE CLOCK ;
- clock_registers_branch ( clock_registers X ) ( clock_registers_leaf A ) + USE CLOCK ;
- clock_registers_net ( clock_registers_leaf X ) ( u_store.u_sram.read_done CLK ) ( u_store.u_sram.rdata_q_0 CLK ) ( u_store.u_sram.rdata_q_1 CLK ) ( u_store.u_sram.rdata_q_2 CLK ) ( u_store.u_sram.rdata_q_3 CLK ) + USE CLOCK ;
- clock_delay_net_0 ( clock_macro X ) ( clock_delay_0 A ) + USE CLOCK ;
- clock_delay_net_1 ( clock_delay_0 X ) ( clock_delay_1 A ) + USE CLOCK ;
- clock_delay_net_2 ( clock_delay_1 X ) ( clock_delay_2 A ) + USE CLOCK ;
- clock_delay_net_3 ( clock_delay_2 X ) ( clock_delay_3 A ) + USE CLOCK ;
- clock_macro_net ( clock_delay_3 X ) ( u_store.u_sram.u_macro A_CLK ) + USE CLOCK ;
END NETS
END DESIGN
