// SRAM wrapper boxes

(* blackbox *)
module btt_sram_2p (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);
endmodule

(* blackbox *)
module btt_sram_1p (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule
