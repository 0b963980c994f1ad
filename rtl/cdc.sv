module cdc
  import vpu_pkg::*;
(
  // AHB side
  input  logic         hclk,
  input  logic         hrst,
  input  logic         h_cmd_req,         // level, held with its data until h_cmd_done
  input  logic [1:0]   h_cmd_type,
  input  logic [17:0]  h_cmd_launch,
  input  logic [5:0]   h_cmd_line,
  input  logic [255:0] h_cmd_data,
  output logic         h_cmd_done,        // one-cycle pulse
  output logic         h_cmd_accept,
  output logic         h_cmd_reset,       // answered because the core was reset
  output logic [37:0]  h_state,           // valid with h_cmd_done
  output logic         h_event_valid,     // one-cycle pulse
  output logic [1:0]   h_event_thread,
  output logic [3:0]   h_event_code,
  output logic [7:0]   h_event_pc,
  output logic         h_core_in_reset,

  // Core side
  input  logic         clk,
  input  logic         rst,
  output logic         c_cmd_valid,       // level, held until c_cmd_done
  output logic [1:0]   c_cmd_type,
  output logic [17:0]  c_cmd_launch,
  output logic [5:0]   c_cmd_line,
  output logic [255:0] c_cmd_data,
  input  logic         c_cmd_done,
  input  logic         c_cmd_accept,
  input  logic [37:0]  c_state,
  input  logic         c_event_valid,     // level, held until c_event_ack
  input  logic [1:0]   c_event_thread,
  input  logic [3:0]   c_event_code,
  input  logic [7:0]   c_event_pc,
  output logic         c_event_ack        // one-cycle pulse
);
endmodule
