// Issue stage. Each thread decodes its head bundle and reads its registers
// speculatively; we then grant, in one rotating priority order, the threads
// whose bundles get every unit and local-store memory they need. Grants drive
// the unit requests combinationally, and the read selects for the cycle after
// issue are registered here.
module issue
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Head bundles from fetch
  input  logic [3:0]   head_valid,
  input  logic [255:0] head_bundle,
  input  logic [31:0]  head_pc,
  output logic [3:0]   issue_take,
  output logic [3:0]   issue_redirect,
  output logic [31:0]  issue_target,

  // Thread state from thread_ctl
  input  logic [3:0]   thread_start,
  input  logic [3:0]   thread_run,
  input  logic [23:0]  thread_bank,
  input  logic [3:0]   own_pixel,
  input  logic [3:0]   own_result,
  output logic [3:0]   halt_request,
  output logic [15:0]  halt_code,
  output logic [31:0]  halt_pc,

  // Speculative bank reads, issue cycle
  output logic [15:0]  rf_ren,            // [2b+c] copy c of bank b
  output logic [95:0]  rf_raddr,          // [6(2b+c)+5:6(2b+c)]

  // Read selects, registered, valid in the cycle after issue (macro index 2b+c)
  output logic [3:0]   sel_sad0_a,
  output logic [3:0]   sel_sad0_b0,
  output logic [3:0]   sel_sad0_b1,
  output logic [3:0]   sel_sad1_a,
  output logic [3:0]   sel_sad1_b0,
  output logic [3:0]   sel_sad1_b1,
  output logic [3:0]   sel_bfly_lo,
  output logic [3:0]   sel_bfly_hi,
  output logic [15:0]  sel_store,         // [4t+3:4t]
  output logic [3:0]   load_store,        // capture store data of thread t

  // SAD units, issue cycle
  output logic         sad0_valid,
  output logic [1:0]   sad0_thread,
  output logic         sad0_first,
  output logic         sad0_write,
  output logic [2:0]   sad0_off,
  output logic [2:0]   sad0_wbank,
  output logic [5:0]   sad0_widx,
  output logic         sad1_valid,
  output logic [1:0]   sad1_thread,
  output logic         sad1_first,
  output logic         sad1_write,
  output logic [2:0]   sad1_off,
  output logic [2:0]   sad1_wbank,
  output logic [5:0]   sad1_widx,

  // Butterfly, issue cycle
  output logic         bfly_valid,
  output logic [3:0]   bfly_op,           // OP_TR1, OP_TR2 or OP_QUANT
  output logic [1:0]   bfly_thread,
  output logic [2:0]   bfly_row,
  output logic [6:0]   bfly_group,
  output logic [3:0]   bfly_shift,
  output logic [2:0]   bfly_wbank_lo,
  output logic [2:0]   bfly_wbank_hi,
  output logic [5:0]   bfly_widx,
  input  logic         bfly_busy,
  input  logic [3:0]   bfly_tr1_start_ok,
  input  logic [3:0]   bfly_tr1_has_fill,
  input  logic [3:0]   bfly_tr2_ready,
  input  logic [3:0]   bfly_tr2_legal,
  input  logic         bfly_quant_block,

  // Local store, issue cycle, one request per memory
  output logic [3:0]   ls_valid,
  output logic [7:0]   ls_op,             // [2k+1:2k]: 0 LD, 1 ST, 2 RECV, 3 SEND
  output logic [31:0]  ls_word,           // [8k+7:8k]
  output logic [7:0]   ls_thread,
  output logic [11:0]  ls_wbank,
  output logic [23:0]  ls_widx,
  output logic         pix_pop,
  output logic         res_send,
  input  logic         pix_avail,
  input  logic         res_credit
);

  // Bank map, physical bank of slot s of thread t
  logic [2:0] phys_bank [4][2];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 2; s++) begin
        phys_bank[t][s] = thread_bank[6*t + 3*s +: 3];
      end
    end
  end

  // Threads
  logic [3:0] active;
  logic [3:0] ready;
  logic [3:0] busy_blocked;
  logic [6:0] need [4];
  logic [3:0] grant;
  logic [3:0] error;
  logic [3:0] error_code [4];
  logic [3:0] halt;
  logic [3:0] sad_first;
  logic [3:0] sad_write;
  logic [2:0] sad_off [4];
  logic [3:0] sad_wslot;
  logic [5:0] sad_widx [4];
  logic [3:0] bfly_op_of [4];
  logic [2:0] bfly_row_of [4];
  logic [6:0] bfly_group_of [4];
  logic [3:0] bfly_shift_of [4];
  logic [5:0] bfly_widx_of [4];
  logic [1:0] ls_op_of [4];
  logic [7:0] ls_word_of [4];
  logic [3:0] ls_slot;
  logic [5:0] ls_idx [4];
  logic [3:0] is_store;
  logic [3:0] store_copy;
  logic [3:0] is_recv;
  logic [3:0] is_send;
  logic [3:0] redirect;
  logic [3:0] read_en [4];
  logic [5:0] read_idx [4][4];

  for (genvar t = 0; t < 4; t++) begin : g_thread
    issue_thread u_thread (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .start        (thread_start[t]),
      .run          (thread_run[t]),
      .head_valid   (head_valid[t]),
      .bundle       (head_bundle[64*t +: 64]),
      .own_pixel    (own_pixel[t]),
      .own_result   (own_result[t]),
      .bfly_busy    (bfly_busy),
      .tr1_start_ok (bfly_tr1_start_ok[t]),
      .tr1_has_fill (bfly_tr1_has_fill[t]),
      .tr2_ready    (bfly_tr2_ready[t]),
      .tr2_legal    (bfly_tr2_legal[t]),
      .quant_block  (bfly_quant_block),
      .pix_avail    (pix_avail),
      .res_credit   (res_credit),
      .active       (active[t]),
      .ready        (ready[t]),
      .busy_blocked (busy_blocked[t]),
      .need         (need[t]),
      .take         (grant[t]),
      .error        (error[t]),
      .error_code   (error_code[t]),
      .halt         (halt[t]),
      .sad_first    (sad_first[t]),
      .sad_write    (sad_write[t]),
      .sad_off      (sad_off[t]),
      .sad_wslot    (sad_wslot[t]),
      .sad_widx     (sad_widx[t]),
      .bfly_op      (bfly_op_of[t]),
      .bfly_row     (bfly_row_of[t]),
      .bfly_group   (bfly_group_of[t]),
      .bfly_shift   (bfly_shift_of[t]),
      .bfly_widx    (bfly_widx_of[t]),
      .ls_op        (ls_op_of[t]),
      .ls_word      (ls_word_of[t]),
      .ls_slot      (ls_slot[t]),
      .ls_idx       (ls_idx[t]),
      .is_store     (is_store[t]),
      .store_copy   (store_copy[t]),
      .is_recv      (is_recv[t]),
      .is_send      (is_send[t]),
      .redirect     (redirect[t]),
      .target       (issue_target[8*t +: 8]),
      .read_en      (read_en[t]),
      .read_idx     (read_idx[t])
    );
  end

  // Grants. Readiness comes late (scoreboard lookups), while needs and the
  // pointer come early, so we compute the grants for every pointer value and
  // every readiness pattern ahead and let the readiness pick one. A thread is
  // granted when it is ready and none of its units or memory went to a granted
  // thread ahead of it.
  logic [1:0] first;
  logic       hold;
  logic [3:0] conflict [4];
  logic [3:0] grant_table [4][16];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        conflict[a][b] = |(need[a] & need[b]);
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        grant_table[f][pattern] = '0;
        for (int k = 0; k < 4; k++) begin
          if (pattern[(f + k) % 4]) begin
            grant_table[f][pattern][(f + k) % 4] = 1'b1;
            for (int j = 0; j < k; j++) begin
              if (grant_table[f][pattern][(f + j) % 4] && conflict[(f + j) % 4][(f + k) % 4]) begin
                grant_table[f][pattern][(f + k) % 4] = 1'b0;
              end
            end
          end
        end
      end
    end
  end

  assign grant = grant_table[first][ready];

  // Priority pointer. It stays on a thread whose bundle waits only for the
  // busy butterfly, until that thread has issued.
  logic stay;

  assign stay = active[first] & ~grant[first] & (hold | busy_blocked[first]);

  always_ff @(posedge clk) begin
    hold <= stay;
    if (!stay) begin
      first <= first + 2'd1;
    end
    if (rst) begin
      first <= '0;
      hold  <= 1'b0;
    end
  end

  // Fetch and thread control
  assign issue_take     = grant;
  assign issue_redirect = grant & redirect;
  assign halt_request   = error | (grant & halt);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      halt_code[4*t +: 4] = error_code[t];
    end
  end

  assign halt_pc = head_pc;

  // Speculative reads to the owner's macros
  always_comb begin
    rf_ren   = '0;
    rf_raddr = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int t = 0; t < 4; t++) begin
        for (int s = 0; s < 2; s++) begin
          if (phys_bank[t][s] == 3'(b)) begin
            for (int c = 0; c < 2; c++) begin
              rf_ren[2*b + c]         = rf_ren[2*b + c] | read_en[t][2*s + c];
              rf_raddr[6*(2*b + c) +: 6] = rf_raddr[6*(2*b + c) +: 6] | read_idx[t][2*s + c];
            end
          end
        end
      end
    end
  end

  // SAD requests
  logic [3:0] sad0_pick;
  logic [3:0] sad1_pick;
  logic [3:0] sad0_a_next;
  logic [3:0] sad0_b_next;
  logic [3:0] sad1_a_next;
  logic [3:0] sad1_b_next;

  always_comb begin
    sad0_thread = '0;
    sad0_first  = 1'b0;
    sad0_write  = 1'b0;
    sad0_off    = '0;
    sad0_wbank  = '0;
    sad0_widx   = '0;
    sad0_a_next = '0;
    sad0_b_next = '0;
    sad1_thread = '0;
    sad1_first  = 1'b0;
    sad1_write  = 1'b0;
    sad1_off    = '0;
    sad1_wbank  = '0;
    sad1_widx   = '0;
    sad1_a_next = '0;
    sad1_b_next = '0;
    for (int t = 0; t < 4; t++) begin
      sad0_pick[t] = grant[t] & need[t][0];
      sad1_pick[t] = grant[t] & need[t][1];
      if (sad0_pick[t]) begin
        sad0_thread = sad0_thread | 2'(t);
        sad0_first  = sad0_first | sad_first[t];
        sad0_write  = sad0_write | sad_write[t];
        sad0_off    = sad0_off | sad_off[t];
        sad0_wbank  = sad0_wbank | phys_bank[t][sad_wslot[t]];
        sad0_widx   = sad0_widx | sad_widx[t];
        sad0_a_next = sad0_a_next | {phys_bank[t][0], 1'b0};
        sad0_b_next = sad0_b_next | {phys_bank[t][1], 1'b0};
      end
      if (sad1_pick[t]) begin
        sad1_thread = sad1_thread | 2'(t);
        sad1_first  = sad1_first | sad_first[t];
        sad1_write  = sad1_write | sad_write[t];
        sad1_off    = sad1_off | sad_off[t];
        sad1_wbank  = sad1_wbank | phys_bank[t][sad_wslot[t]];
        sad1_widx   = sad1_widx | sad_widx[t];
        sad1_a_next = sad1_a_next | {phys_bank[t][0], 1'b0};
        sad1_b_next = sad1_b_next | {phys_bank[t][1], 1'b0};
      end
    end
  end

  assign sad0_valid = |sad0_pick;
  assign sad1_valid = |sad1_pick;

  // Butterfly request
  logic [3:0] bfly_pick;
  logic [3:0] bfly_lo_next;
  logic [3:0] bfly_hi_next;

  always_comb begin
    bfly_op       = '0;
    bfly_thread   = '0;
    bfly_row      = '0;
    bfly_group    = '0;
    bfly_shift    = '0;
    bfly_wbank_lo = '0;
    bfly_wbank_hi = '0;
    bfly_widx     = '0;
    bfly_lo_next  = '0;
    bfly_hi_next  = '0;
    for (int t = 0; t < 4; t++) begin
      bfly_pick[t] = grant[t] & need[t][2];
      if (bfly_pick[t]) begin
        bfly_op       = bfly_op | bfly_op_of[t];
        bfly_thread   = bfly_thread | 2'(t);
        bfly_row      = bfly_row | bfly_row_of[t];
        bfly_group    = bfly_group | bfly_group_of[t];
        bfly_shift    = bfly_shift | bfly_shift_of[t];
        bfly_wbank_lo = bfly_wbank_lo | phys_bank[t][0];
        bfly_wbank_hi = bfly_wbank_hi | phys_bank[t][1];
        bfly_widx     = bfly_widx | bfly_widx_of[t];
        bfly_lo_next  = bfly_lo_next | {phys_bank[t][0], 1'b0};
        bfly_hi_next  = bfly_hi_next | {phys_bank[t][1], 1'b0};
      end
    end
  end

  assign bfly_valid = |bfly_pick;

  // Local-store requests, one per memory
  always_comb begin
    ls_valid  = '0;
    ls_op     = '0;
    ls_word   = '0;
    ls_thread = '0;
    ls_wbank  = '0;
    ls_widx   = '0;
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 4; t++) begin
        if (grant[t] && need[t][3 + k]) begin
          ls_valid[k]          = 1'b1;
          ls_op[2*k +: 2]      = ls_op[2*k +: 2] | ls_op_of[t];
          ls_word[8*k +: 8]    = ls_word[8*k +: 8] | ls_word_of[t];
          ls_thread[2*k +: 2]  = ls_thread[2*k +: 2] | 2'(t);
          ls_wbank[3*k +: 3]   = ls_wbank[3*k +: 3] | phys_bank[t][ls_slot[t]];
          ls_widx[6*k +: 6]    = ls_widx[6*k +: 6] | ls_idx[t];
        end
      end
    end
  end

  assign pix_pop  = |(grant & is_recv);
  assign res_send = |(grant & is_send);

  // Read selects for the cycle after issue
  always_ff @(posedge clk) begin
    if (sad0_valid) begin
      sel_sad0_a  <= sad0_a_next;
      sel_sad0_b0 <= sad0_b_next;
      sel_sad0_b1 <= sad0_b_next | 4'd1;
    end
    if (sad1_valid) begin
      sel_sad1_a  <= sad1_a_next;
      sel_sad1_b0 <= sad1_b_next;
      sel_sad1_b1 <= sad1_b_next | 4'd1;
    end
    if (bfly_valid) begin
      sel_bfly_lo <= bfly_lo_next;
      sel_bfly_hi <= bfly_hi_next;
    end
    for (int t = 0; t < 4; t++) begin
      if (grant[t] && is_store[t]) begin
        sel_store[4*t +: 4] <= {phys_bank[t][ls_slot[t]], store_copy[t]};
      end
    end
    load_store <= grant & is_store;
    if (rst) begin
      sel_sad0_a  <= '0;
      sel_sad0_b0 <= '0;
      sel_sad0_b1 <= '0;
      sel_sad1_a  <= '0;
      sel_sad1_b0 <= '0;
      sel_sad1_b1 <= '0;
      sel_bfly_lo <= '0;
      sel_bfly_hi <= '0;
      sel_store   <= '0;
      load_store  <= '0;
    end
  end

endmodule
