module crinoid_fdb (clk,
    desc_valid,
    res_valid);
 input clk;
 input desc_valid;
 output res_valid;

 wire req_valid;
 wire svc_valid;
 wire fres_valid;
 wire [3:0] rsp_valid;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 BUFx4_ASAP7_75t_SL input1 (.A(desc_valid),
    .Y(req_valid));
 BUFx4_ASAP7_75t_SL output1 (.A(fres_valid),
    .Y(res_valid));
 fdb_bank u_bank0 (.clk(clk),
    .req_valid(req_valid),
    .rsp_valid(rsp_valid[0]));
 fdb_bank u_bank1 (.clk(clk),
    .req_valid(req_valid),
    .rsp_valid(rsp_valid[1]));
 fdb_bank u_bank2 (.clk(clk),
    .req_valid(req_valid),
    .rsp_valid(rsp_valid[2]));
 fdb_bank u_bank3 (.clk(clk),
    .req_valid(req_valid),
    .rsp_valid(rsp_valid[3]));
 fdb_tree u_tree (.clk(clk),
    .svc_valid(rsp_valid[0]),
    .fres_valid(fres_valid));
endmodule
