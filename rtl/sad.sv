module sad
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Issue cycle
  input  logic         op_valid,
  input  logic [1:0]   op_thread,
  input  logic         op_first,
  input  logic         op_write,
  input  logic [2:0]   op_off,
  input  logic [2:0]   op_wbank,
  input  logic [5:0]   op_widx,

  // Cycle after issue
  input  logic [63:0]  opnd_a,
  input  logic [63:0]  opnd_b0,
  input  logic [63:0]  opnd_b1,

  // Cycle issue + LAT_SAD
  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [5:0]   wr_idx,
  output logic [63:0]  wr_data
);
endmodule
