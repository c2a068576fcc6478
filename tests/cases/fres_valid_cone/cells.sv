// Cell and SRAM shells

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule

(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule
