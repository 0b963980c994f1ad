// Thread control decides launches against the registered thread states, bank
// map and port map, routes line commits to their memories, and drains halting
// threads before it raises their halt events. A thread stays running, for the
// launch checks and for STATUS, until the AHB side has taken its halt event.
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

  localparam int DRAIN_WIDTH = $clog2(LAT_BFLY);
  localparam logic [DRAIN_WIDTH-1:0] DRAIN_LAST = DRAIN_WIDTH'(LAT_BFLY - 1);

  logic [7:0]   status;
  logic [23:0]  bank_map;
  logic [3:0]   run;
  logic [3:0]   draining;
  logic [DRAIN_WIDTH-1:0] drain_count [4];
  logic [3:0]   release_pulse;
  logic [3:0]   last_code [4];
  logic [7:0]   last_pc [4];
  logic [3:0]   event_pending;
  logic         event_active;
  logic [1:0]   event_select;
  logic         served;
  logic         done;
  logic         accept;
  logic         firmware_busy;
  logic         scaling_busy;

  logic         command_go;
  logic         launch_go;
  logic         launch_ok;
  logic         launch_commit;
  logic [3:0]   busy;
  logic [1:0]   launch_thread;
  logic [3:0]   launch_onehot;
  logic [7:0]   launch_pc;
  logic [2:0]   new_bank [2];
  logic [2:0]   old_bank [2];
  logic [1:0]   loser_thread [2];
  logic         loser_slot [2];
  logic [1:0]   taken;
  logic         give_first;
  logic [1:0]   bank_ok;
  logic         pixel_ok;
  logic         result_ok;
  logic         pair_valid [2];
  logic [1:0]   pair_thread [2];
  logic         pair_slot [2];
  logic [2:0]   pair_bank [2];
  logic [23:0]  thread_bank_next;
  logic [23:0]  bank_map_next;
  logic [1:0]   lowest_pending;
  logic [1:0]   pixel_owner;
  logic [1:0]   result_owner;

  // Thread counts as running
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      busy[t] = status[2*t +: 2] == TS_RUNNING;
    end
  end

  // Launch fields
  assign launch_thread = cmd_launch[1:0];
  assign launch_pc = cmd_launch[9:2];
  assign new_bank[0] = cmd_launch[12:10];
  assign new_bank[1] = cmd_launch[15:13];
  assign launch_onehot = 4'b0001 << launch_thread;

  // Launch checks
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      loser_thread[i] = bank_map[3*new_bank[i] + 1 +: 2];
      loser_slot[i] = bank_map[3*new_bank[i]];
      taken[i] = loser_thread[i] != launch_thread;
      bank_ok[i] = ~taken[i] | ~busy[loser_thread[i]];
    end
  end

  assign pixel_ok = ~cmd_launch[16] | ~|(own_pixel & busy & ~launch_onehot);
  assign result_ok = ~cmd_launch[17] | ~|(own_result & busy & ~launch_onehot);
  assign launch_ok = ~busy[launch_thread] & (new_bank[0] != new_bank[1]) & (&bank_ok)
                   & pixel_ok & result_ok;

  // Bank exchange pairing: the banks given up, in old slot order, go to the
  // losers in new slot order, each into the slot it lost.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      old_bank[s] = thread_bank[6*launch_thread + 3*s +: 3];
    end
    give_first = (old_bank[0] != new_bank[0]) & (old_bank[0] != new_bank[1]);

    pair_valid[0] = |taken;
    pair_thread[0] = taken[0] ? loser_thread[0] : loser_thread[1];
    pair_slot[0] = taken[0] ? loser_slot[0] : loser_slot[1];
    pair_bank[0] = give_first ? old_bank[0] : old_bank[1];

    pair_valid[1] = &taken;
    pair_thread[1] = loser_thread[1];
    pair_slot[1] = loser_slot[1];
    pair_bank[1] = old_bank[1];
  end

  // Maps after the launch
  always_comb begin
    thread_bank_next = thread_bank;
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 2; k++) begin
          if (pair_valid[k] && pair_thread[k] == t[1:0] && pair_slot[k] == s[0]) begin
            thread_bank_next[6*t + 3*s +: 3] = pair_bank[k];
          end
        end
        if (launch_thread == t[1:0]) begin
          thread_bank_next[6*t + 3*s +: 3] = new_bank[s];
        end
      end
    end
  end

  // Written bank by bank with fixed slices, since a variable slice on the left
  // was read differently by the open synthesis front end
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_map_next[3*b +: 3] = bank_map[3*b +: 3];
      for (int k = 0; k < 2; k++) begin
        if (pair_valid[k] && pair_bank[k] == 3'(b)) begin
          bank_map_next[3*b +: 3] = {pair_thread[k], pair_slot[k]};
        end
      end
      if (new_bank[0] == 3'(b)) begin
        bank_map_next[3*b +: 3] = {launch_thread, 1'b0};
      end
      if (new_bank[1] == 3'(b)) begin
        bank_map_next[3*b +: 3] = {launch_thread, 1'b1};
      end
    end
  end

  // Commands
  assign command_go = cmd_valid & ~served;
  assign launch_go = command_go & (cmd_type == CMD_LAUNCH);
  assign launch_commit = launch_go & launch_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
      done <= 1'b0;
      accept <= 1'b0;
      firmware_busy <= 1'b0;
      scaling_busy <= 1'b0;
    end else begin
      served <= cmd_valid & (served | command_go);
      done <= 1'b0;
      if (command_go) begin
        case (cmd_type)
          CMD_LAUNCH: begin
            done <= 1'b1;
            accept <= launch_ok;
          end
          CMD_STATUS: begin
            done <= 1'b1;
            accept <= 1'b1;
          end
          CMD_FIRMWARE: firmware_busy <= 1'b1;
          default: scaling_busy <= 1'b1;
        endcase
      end
      if (firmware_busy && fw_commit_done) begin
        firmware_busy <= 1'b0;
        done <= 1'b1;
        accept <= 1'b1;
      end
      if (scaling_busy && scl_commit_done) begin
        scaling_busy <= 1'b0;
        done <= 1'b1;
        accept <= 1'b1;
      end
    end
  end

  assign fw_commit_valid = firmware_busy;
  assign scl_commit_valid = scaling_busy;
  assign cmd_done = done;
  assign cmd_accept = accept;

  // Ownership, clocked only by a launch
  logic launch_clk;

  vpu_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_commit | rst),
    .test_enable (scan_en),
    .gclk        (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (rst) begin
      thread_bank <= 24'o76543210;
      bank_map <= 24'o76543210;
      own_pixel <= '0;
      own_result <= '0;
    end else begin
      thread_bank <= thread_bank_next;
      bank_map <= bank_map_next;
      own_pixel <= cmd_launch[16] ? launch_onehot : own_pixel & ~launch_onehot;
      own_result <= cmd_launch[17] ? launch_onehot : own_result & ~launch_onehot;
    end
  end

  // Halt drain
  logic [3:0] drain_end;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      drain_end[t] = draining[t] & (drain_count[t] == DRAIN_LAST);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= '0;
      draining <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (launch_commit && launch_onehot[t]) begin
          run[t] <= 1'b1;
        end
        if (halt_request[t] && run[t]) begin
          run[t] <= 1'b0;
          draining[t] <= 1'b1;
        end
        if (drain_end[t]) begin
          draining[t] <= 1'b0;
        end
      end
    end
  end

  // Drain counts, events and thread states change only while a thread drains,
  // at its release, at an event acknowledge and at a launch. A count returns
  // to zero at the end of its drain, so that a halt need not clear it.
  logic event_clk;

  vpu_clock_gate u_event_gate (
    .clk         (clk),
    .enable      ((|draining) | (|release_pulse) | (event_active & event_ack) | launch_commit | rst),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (rst) begin
      release_pulse <= '0;
      event_pending <= '0;
      for (int t = 0; t < 4; t++) begin
        drain_count[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        release_pulse[t] <= drain_end[t];
        if (draining[t]) begin
          drain_count[t] <= drain_end[t] ? '0 : drain_count[t] + 1'b1;
        end
        if (drain_end[t]) begin
          event_pending[t] <= 1'b1;
        end
        if (event_active && event_ack && event_select == t[1:0]) begin
          event_pending[t] <= 1'b0;
        end
      end
    end
  end

  // Halt code and pc, kept for the event
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (halt_request[t] && run[t]) begin
        last_code[t] <= halt_code[4*t +: 4];
        last_pc[t] <= halt_pc[8*t +: 8];
      end
    end
  end

  // Event channel, lowest pending thread first
  always_comb begin
    lowest_pending = 2'd3;
    for (int t = 3; t >= 0; t--) begin
      if (event_pending[t]) begin
        lowest_pending = t[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_active <= 1'b0;
      event_select <= '0;
    end else if (!event_active) begin
      event_active <= |event_pending;
      event_select <= lowest_pending;
    end else if (event_ack) begin
      event_active <= 1'b0;
    end
  end

  assign event_valid = event_active;
  assign event_thread = event_select;
  assign event_code = last_code[event_select];
  assign event_pc = last_pc[event_select];

  // Thread states as STATUS shows them
  always_ff @(posedge event_clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (launch_commit && launch_onehot[t]) begin
          status[2*t +: 2] <= TS_RUNNING;
        end
        if (event_active && event_ack && event_select == t[1:0]) begin
          status[2*t +: 2] <= (event_code == ERR_NONE) ? TS_HALTED : TS_ERROR;
        end
      end
    end
  end

  // Answer and thread outputs
  always_comb begin
    pixel_owner = '0;
    result_owner = '0;
    for (int t = 0; t < 4; t++) begin
      if (own_pixel[t]) begin
        pixel_owner = t[1:0];
      end
      if (own_result[t]) begin
        result_owner = t[1:0];
      end
    end
  end

  assign cmd_state = {result_owner, |own_result, pixel_owner, |own_pixel, bank_map, status};
  assign thread_start = launch_onehot & {4{launch_commit}};
  assign start_pc = {4{launch_pc}};
  assign thread_run = run;
  assign thread_release = release_pulse;

endmodule
