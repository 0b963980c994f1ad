module fetch
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Launch and run state from thread_ctl
  input  logic [3:0]   thread_start,
  input  logic [31:0]  start_pc,          // [8t+7:8t] for thread t
  input  logic [3:0]   thread_run,

  // From issue
  input  logic [3:0]   issue_take,
  input  logic [3:0]   issue_redirect,
  input  logic [31:0]  issue_target,

  // Firmware line commit, held until done
  input  logic         fw_commit_valid,
  input  logic [5:0]   fw_commit_line,
  input  logic [255:0] fw_commit_data,
  output logic         fw_commit_done,

  // Head bundle of each thread
  output logic [3:0]   head_valid,
  output logic [255:0] head_bundle,       // [64t+63:64t]
  output logic [31:0]  head_pc
);
endmodule
