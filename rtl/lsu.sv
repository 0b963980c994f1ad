module lsu
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Issue cycle, one request per memory
  input  logic [3:0]   ls_valid,
  input  logic [7:0]   ls_op,
  input  logic [31:0]  ls_word,
  input  logic [7:0]   ls_thread,
  input  logic [11:0]  ls_wbank,
  input  logic [23:0]  ls_widx,
  input  logic         pix_pop,
  input  logic         res_send,
  output logic         pix_avail,
  output logic         res_credit,

  // Store data of each thread, registered in regfile
  input  logic [255:0] store_data,

  // Loads, cycle issue + LAT_LOAD
  output logic [3:0]   load_wvalid,
  output logic [11:0]  load_wbank,
  output logic [23:0]  load_widx,
  output logic [255:0] load_wdata,

  // North and south ports
  input  logic         pix_valid,
  input  logic [63:0]  pix_data,
  output logic         pix_ready,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready
);
endmodule
