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
- u_store.u_sram.rdata_q_4 sg13g2_dfrbpq_1 + PLACED ( 430000 210000 ) N ;
- u_store.u_sram.rdata_q_5 sg13g2_dfrbpq_1 + PLACED ( 440000 210000 ) N ;
- u_store.u_sram.rdata_q_6 sg13g2_dfrbpq_1 + PLACED ( 450000 210000 ) N ;
- u_store.u_sram.rdata_q_7 sg13g2_dfrbpq_1 + PLACED ( 460000 210000 ) N ;
END COMPONENTS
PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 400000 0 ) N ;
END PINS
NETS 5 ;
- clk_core ( PIN clk_core ) ( clock_root A ) + USE CLOCK ;
- clock_trunk ( clock_root X ) ( clock_macro A ) ( clock_registers A ) + USE CLOCK ;
- clock_registers_branch ( clock_registers X ) ( clock_registers_leaf A ) + USE CLOCK ;
- clock_registers_net ( clock_registers_leaf X ) ( u_store.u_sram.read_done CLK ) ( u_store.u_sram.rdata_q_0 CLK ) ( u_store.u_sram.rdata_q_1 CLK ) ( u_store.u_sram.rdata_q_2 CLK ) ( u_store.u_sram.rdata_q_3 CLK ) ( u_store.u_sram.rdata_q_4 CLK ) ( u_store.u_sram.rdata_q_5 CLK ) ( u_store.u_sram.rdata_q_6 CLK ) ( u_store.u_sram.rdata_q_7 CLK ) + USE CLOCK ;
- clock_macro_net ( clock_macro X ) ( u_store.u_sram.u_macro A_CLK ) + USE CLOCK ;
END NETS
END DESIGN
