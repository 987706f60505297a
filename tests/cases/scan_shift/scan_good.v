// Two scan chains of kit scan flops behind clock branches of unequal depth.
module scan_case (clk_core,
    clk_reg,
    rst_core_n,
    rst_reg_n,
    test_mode,
    test_scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk_core;
 input clk_reg;
 input rst_core_n;
 input rst_reg_n;
 input test_mode;
 input test_scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire core_clock_root;
 wire core_clock_early;
 wire [2:0] core_clock_late_stage;
 wire core_clock_late;
 wire reg_clock_root;
 wire reg_clock_gated;
 wire reg_enable;
 wire [4:0] core_q;
 wire [3:0] reg_q;
 wire core_next;
 wire reg_next;

 // CLOCK TREES
 sg13g2_buf_8 core_root (.A(clk_core), .X(core_clock_root));
 sg13g2_buf_4 core_early (.A(core_clock_root), .X(core_clock_early));
 sg13g2_buf_4 core_late_stage_0 (.A(core_clock_root), .X(core_clock_late_stage[0]));
 sg13g2_buf_4 core_late_stage_1 (.A(core_clock_late_stage[0]), .X(core_clock_late_stage[1]));
 sg13g2_buf_4 core_late_stage_2 (.A(core_clock_late_stage[1]), .X(core_clock_late_stage[2]));
 sg13g2_buf_4 core_late (.A(core_clock_late_stage[2]), .X(core_clock_late));
 sg13g2_buf_8 reg_root (.A(clk_reg), .X(reg_clock_root));
 sg13g2_slgcp_1 reg_gate (.CLK(reg_clock_root), .GATE(reg_enable), .SCE(test_scan_en), .GCLK(reg_clock_gated));

 // CHAIN 0, CLK_CORE
 sg13g2_nand2_1 core_logic (.A(data_in), .B(core_q[4]), .Y(core_next));
 sg13g2_sdfrbpq_1 core_flop_0 (.CLK(core_clock_early), .D(core_next), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(test_scan_en), .Q(core_q[0]));
 sg13g2_sdfrbpq_1 core_flop_1 (.CLK(core_clock_early), .D(core_q[0]), .RESET_B(rst_core_n), .SCD(core_q[0]), .SCE(test_scan_en), .Q(core_q[1]));
 sg13g2_sdfrbpq_1 core_flop_2 (.CLK(core_clock_early), .D(core_q[1]), .RESET_B(rst_core_n), .SCD(core_q[1]), .SCE(test_scan_en), .Q(core_q[2]));
 sg13g2_sdfrbpq_1 core_flop_3 (.CLK(core_clock_late), .D(core_q[2]), .RESET_B(rst_core_n), .SCD(core_q[2]), .SCE(test_scan_en), .Q(core_q[3]));
 sg13g2_sdfrbpq_1 core_flop_4 (.CLK(core_clock_late), .D(core_q[3]), .RESET_B(rst_core_n), .SCD(core_q[3]), .SCE(test_scan_en), .Q(core_q[4]));

 // CHAIN 1, CLK_REG
 sg13g2_xor2_1 reg_logic (.A(data_in), .B(reg_q[3]), .X(reg_next));
 sg13g2_inv_1 reg_enable_logic (.A(data_in), .Y(reg_enable));
 sg13g2_sdfrbpq_1 reg_flop_0 (.CLK(reg_clock_gated), .D(reg_next), .RESET_B(rst_reg_n), .SCD(scan_in[1]), .SCE(test_scan_en), .Q(reg_q[0]));
 sg13g2_sdfrbpq_1 reg_flop_1 (.CLK(reg_clock_gated), .D(reg_q[0]), .RESET_B(rst_reg_n), .SCD(reg_q[0]), .SCE(test_scan_en), .Q(reg_q[1]));
 sg13g2_sdfrbpq_1 reg_flop_2 (.CLK(reg_clock_gated), .D(reg_q[1]), .RESET_B(rst_reg_n), .SCD(reg_q[1]), .SCE(test_scan_en), .Q(reg_q[2]));
 sg13g2_sdfrbpq_1 reg_flop_3 (.CLK(reg_clock_gated), .D(reg_q[2]), .RESET_B(rst_reg_n), .SCD(reg_q[2]), .SCE(test_scan_en), .Q(reg_q[3]));

 // OUTPUTS
 sg13g2_buf_1 scan_out_0 (.A(core_q[4]), .X(scan_out[0]));
 sg13g2_buf_1 scan_out_1 (.A(reg_q[3]), .X(scan_out[1]));
 sg13g2_buf_1 data_out_buffer (.A(core_q[2]), .X(data_out));
endmodule
