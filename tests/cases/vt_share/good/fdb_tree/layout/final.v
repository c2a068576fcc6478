module fdb_tree (clk,
    svc_valid,
    fres_valid);
 input clk;
 input svc_valid;
 output fres_valid;

 wire lookup_q;
 wire [127:0] rd_out;

 DFFHQNx1_ASAP7_75t_SL \lookup_q$_DFF_P_  (.CLK(clk),
    .D(svc_valid),
    .QN(lookup_q));
 INVx2_ASAP7_75t_L output1 (.A(lookup_q),
    .Y(fres_valid));
 BUFx2_ASAP7_75t_R _1_ (.A(rd_out[0]));
 fakeram_256x128 \u_ram  (.clk(clk),
    .rd_out(rd_out));
endmodule
