module fdb_bank (clk,
    req_valid,
    rsp_valid);
 input clk;
 input req_valid;
 output rsp_valid;

 wire valid_d;
 wire valid_q;
 wire hit;
 wire [63:0] rd_out;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0 ();
 BUFx2_ASAP7_75t_R input1 (.A(req_valid),
    .Y(valid_d));
 DFFHQNx1_ASAP7_75t_L \valid_q$_DFF_P_  (.CLK(clk),
    .D(valid_d),
    .QN(valid_q));
 AND2x2_ASAP7_75t_SL _1_ (.A(valid_q),
    .B(rd_out[0]),
    .Y(hit));
 INVx1_ASAP7_75t_L _2_ (.A(hit),
    .Y(rsp_valid));
 TIELOx1_ASAP7_75t_R _3_ (.L());
 fakeram_256x64 \g_key[0].u_ram  (.clk(clk),
    .rd_out(rd_out));
endmodule
