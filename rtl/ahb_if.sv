module ahb_if
  import vpu_pkg::*;
(
  input  logic         hclk,
  input  logic         hrst,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // Towards cdc
  output logic         h_cmd_req,
  output logic [1:0]   h_cmd_type,
  output logic [17:0]  h_cmd_launch,
  output logic [5:0]   h_cmd_line,
  output logic [255:0] h_cmd_data,
  input  logic         h_cmd_done,
  input  logic         h_cmd_accept,
  input  logic         h_cmd_reset,
  input  logic [37:0]  h_state,
  input  logic         h_event_valid,
  input  logic [1:0]   h_event_thread,
  input  logic [3:0]   h_event_code,
  input  logic [7:0]   h_event_pc,
  input  logic         h_core_in_reset
);
endmodule
