// Black boxes of the macros and the clock gate cell for the equivalence checks.
(* blackbox *)
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
endmodule
(* blackbox *)
module fakeram7_256x32 (output logic [31:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [31:0] wd_in, input logic clk, input logic ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
(* blackbox *)
module AND2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);
endmodule
