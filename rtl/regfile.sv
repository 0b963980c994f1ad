module regfile
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [15:0]  rf_ren,
  input  logic [95:0]  rf_raddr,

  input  logic [3:0]   sel_sad0_a,
  input  logic [3:0]   sel_sad0_b0,
  input  logic [3:0]   sel_sad0_b1,
  input  logic [3:0]   sel_sad1_a,
  input  logic [3:0]   sel_sad1_b0,
  input  logic [3:0]   sel_sad1_b1,
  input  logic [3:0]   sel_bfly_lo,
  input  logic [3:0]   sel_bfly_hi,
  input  logic [15:0]  sel_store,
  input  logic [3:0]   load_store,

  // Operands, combinational from the macros in the cycle after issue
  output logic [63:0]  sad0_a,
  output logic [63:0]  sad0_b0,
  output logic [63:0]  sad0_b1,
  output logic [63:0]  sad1_a,
  output logic [63:0]  sad1_b0,
  output logic [63:0]  sad1_b1,
  output logic [63:0]  bfly_lo,
  output logic [63:0]  bfly_hi,
  // Store data, registered at the end of the cycle after issue
  output logic [255:0] store_data,        // [64t+63:64t]

  // Write ports, in the cycle the write lands
  input  logic         sad0_wvalid,
  input  logic [2:0]   sad0_wbank,
  input  logic [5:0]   sad0_widx,
  input  logic [63:0]  sad0_wdata,
  input  logic         sad1_wvalid,
  input  logic [2:0]   sad1_wbank,
  input  logic [5:0]   sad1_widx,
  input  logic [63:0]  sad1_wdata,
  input  logic         bfly_wvalid,
  input  logic [2:0]   bfly_wbank_lo,
  input  logic [2:0]   bfly_wbank_hi,
  input  logic [5:0]   bfly_widx,
  input  logic [127:0] bfly_wdata,
  input  logic [3:0]   load_wvalid,
  input  logic [11:0]  load_wbank,
  input  logic [23:0]  load_widx,
  input  logic [255:0] load_wdata
);
endmodule
