// Fetch reads one firmware line a cycle for the threads that lack their
// current or next line, in round-robin order, and each thread keeps its lines
// in two buffers (fetch_thread). A firmware line commit takes the SRAM for one
// cycle; the read it displaces is asked for again in a later cycle.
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

  logic [3:0]   need;
  logic [5:0]   request_line [4];
  logic [3:0]   grant;
  logic [1:0]   priority_thread;
  logic         commit_write;
  logic         commit_done;
  logic         ram_ce;
  logic [5:0]   ram_addr;
  logic [255:0] ram_rdata;

  // Threads
  for (genvar t = 0; t < 4; t++) begin : g_thread
    fetch_thread u_thread (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .start        (thread_start[t]),
      .start_pc     (start_pc[8*t +: 8]),
      .run          (thread_run[t]),
      .take         (issue_take[t]),
      .redirect     (issue_redirect[t]),
      .target       (issue_target[8*t +: 8]),
      .need         (need[t]),
      .request_line (request_line[t]),
      .grant        (grant[t]),
      .ram_rdata    (ram_rdata),
      .head_valid   (head_valid[t]),
      .head_bundle  (head_bundle[64*t +: 64]),
      .head_pc      (head_pc[8*t +: 8])
    );
  end

  // Line commit
  assign commit_write = fw_commit_valid & ~commit_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_done <= 1'b0;
    end else begin
      commit_done <= commit_write;
    end
  end

  assign fw_commit_done = commit_done;

  // Round-robin read grant
  always_comb begin
    logic [1:0] candidate;
    logic       found;
    grant = '0;
    found = commit_write;
    for (int k = 0; k < 4; k++) begin
      candidate = priority_thread + k[1:0];
      if (need[candidate] && !found) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_thread <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (grant[t]) begin
          priority_thread <= t[1:0] + 2'd1;
        end
      end
    end
  end

  // Firmware SRAM
  always_comb begin
    ram_addr = fw_commit_line;
    if (!commit_write) begin
      ram_addr = '0;
      for (int t = 0; t < 4; t++) begin
        ram_addr |= request_line[t] & {6{grant[t]}};
      end
    end
  end

  assign ram_ce = commit_write | (|grant);

  sram_1rw_64x256 u_fw_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (commit_write),
    .addr  (ram_addr),
    .wdata (fw_commit_data),
    .rdata (ram_rdata)
  );

endmodule
