module thread_ctl
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Command from the AHB side, held until cmd_done
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_type,
  input  logic [17:0]  cmd_launch,
  output logic         cmd_done,
  output logic         cmd_accept,
  output logic [37:0]  cmd_state,         // [7:0] thread states, [31:8] bank map, [37:32] port map

  // Line commits routed to their memories
  output logic         fw_commit_valid,
  input  logic         fw_commit_done,
  output logic         scl_commit_valid,
  input  logic         scl_commit_done,

  // Halt events towards the AHB side
  output logic         event_valid,
  output logic [1:0]   event_thread,
  output logic [3:0]   event_code,
  output logic [7:0]   event_pc,
  input  logic         event_ack,

  // Halts reported by issue
  input  logic [3:0]   halt_request,
  input  logic [15:0]  halt_code,         // [4t+3:4t]
  input  logic [31:0]  halt_pc,

  // Thread and ownership state
  output logic [3:0]   thread_start,
  output logic [31:0]  start_pc,
  output logic [3:0]   thread_run,
  output logic [3:0]   thread_release,    // one-cycle pulse when a thread becomes halted
  output logic [23:0]  thread_bank,       // [6t+3s+2:6t+3s] physical bank of slot s of thread t
  output logic [3:0]   own_pixel,
  output logic [3:0]   own_result
);
endmodule
