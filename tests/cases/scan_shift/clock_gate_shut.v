// Scan shift case: clock gate shut in shift

module scan_case (clk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_buffered;
 wire clk_gated;
 wire clk_late;
 wire enable;
 wire d1;
 wire q0;
 wire q1;
 wire q1_buffered;
 wire q2;
 wire q2_inverted;
 wire q3;
 wire q4;
 wire q5;
 wire si0;
 wire tie_low;

 BUFx2_ASAP7_75t_R cb0 (.A(clk),
    .Y(clk_buffered));
 BUFx4_ASAP7_75t_R cb1 (.A(clk_buffered),
    .Y(clk_late));
 ICGx1_ASAP7_75t_R icg (.CLK(clk),
    .ENA(tie_low),
    .SE(tie_low),
    .GCLK(clk_gated));
 NAND2x1_ASAP7_75t_R g0 (.A(q0),
    .B(rst_n),
    .Y(d1));
 NAND2x1_ASAP7_75t_R g1 (.A(q4),
    .B(data_in),
    .Y(enable));
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk),
    .D(data_in),
    .SE(scan_en),
    .SI(si0),
    .QN(q0));
 SDFHx2_ASAP7_75t_R f1 (.CLK(clk_gated),
    .D(d1),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 BUFx2_ASAP7_75t_L b1 (.A(q1),
    .Y(q1_buffered));
 SDFHx1_ASAP7_75t_SL f2 (.CLK(clk_late),
    .D(q1_buffered),
    .SE(scan_en),
    .SI(q1_buffered),
    .QN(q2));
 INVx1_ASAP7_75t_L i2 (.A(q2),
    .Y(q2_inverted));
 SDFHx1_ASAP7_75t_L f3 (.CLK(clk_late),
    .D(q2),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q3));
 SDFHx1_ASAP7_75t_L f4 (.CLK(clk),
    .D(q3),
    .SE(scan_en),
    .SI(q3),
    .QN(q4));
 SDFHx4_ASAP7_75t_L f5 (.CLK(clk_gated),
    .D(q1),
    .SE(scan_en),
    .SI(q4),
    .QN(q5));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q5),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R data_out_buffer (.A(q5),
    .Y(data_out));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 assign scan_out[0] = q2_inverted;
endmodule
