// Decode and state of one thread. We decode the head bundle against the
// thread's registered state (scalar registers, loop counter, SAD sum counters,
// writes in flight) and tell the arbiter whether the bundle could issue and
// which shared units and local-store memory it needs. The state changes at the
// end of a cycle in which the arbiter takes the bundle.
module issue_thread
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        run,
  input  logic        head_valid,
  input  logic [63:0] bundle,
  input  logic        own_pixel,
  input  logic        own_result,

  // Unit and port status
  input  logic        bfly_busy,
  input  logic        tr1_start_ok,
  input  logic        tr1_has_fill,
  input  logic        tr2_ready,
  input  logic        tr2_legal,
  input  logic        quant_block,
  input  logic        pix_avail,
  input  logic        res_credit,

  // Arbiter
  output logic        active,
  output logic        ready,
  output logic        busy_blocked,
  output logic [6:0]  need,               // {memory[3:0], butterfly, sad1, sad0}
  input  logic        take,

  // Halt
  output logic        error,
  output logic [3:0]  error_code,
  output logic        halt,

  // SAD request
  output logic        sad_first,
  output logic        sad_write,
  output logic [2:0]  sad_off,
  output logic        sad_wslot,
  output logic [5:0]  sad_widx,

  // Butterfly request
  output logic [3:0]  bfly_op,
  output logic [2:0]  bfly_row,
  output logic [6:0]  bfly_group,
  output logic [3:0]  bfly_shift,
  output logic [5:0]  bfly_widx,

  // Local-store request
  output logic [1:0]  ls_op,
  output logic [7:0]  ls_word,
  output logic        ls_slot,
  output logic [5:0]  ls_idx,
  output logic        is_store,
  output logic        store_copy,
  output logic        is_recv,
  output logic        is_send,

  // Branch
  output logic        redirect,
  output logic [7:0]  target,

  // Speculative reads, [2s+c] = copy c of logical bank s
  output logic [3:0]  read_en,
  output logic [5:0]  read_idx [4]
);

  // Thread state clock, stopped while the thread is idle
  logic state_clk;

  vpu_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (run | start | rst),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  logic [15:0] scalar [4];
  logic [7:0]  loop_count;
  logic [6:0]  sad_count [2];
  logic        stopped;

  // Bit 6 of the compute slot is free in every compute op
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] compute;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] control;

  assign compute = bundle[63:32];
  assign control = bundle[31:0];

  // Compute slot
  logic is_sad;
  logic is_tr1;
  logic is_tr2;
  logic is_quant;
  logic compute_bad;

  assign is_sad      = compute[31:28] == OP_SAD;
  assign is_tr1      = compute[31:28] == OP_TR1;
  assign is_tr2      = compute[31:28] == OP_TR2;
  assign is_quant    = compute[31:28] == OP_QUANT;
  assign compute_bad = compute[31:28] > OP_QUANT;

  // Control slot
  logic is_halt;
  logic is_seti;
  logic is_addi;
  logic is_loop;
  logic is_jmp;
  logic is_load;
  logic control_bad;

  assign is_halt     = control[31:28] == OP_HALT;
  assign is_seti     = control[31:28] == OP_SETI;
  assign is_addi     = control[31:28] == OP_ADDI;
  assign is_loop     = control[31:28] == OP_LOOP;
  assign is_jmp      = control[31:28] == OP_JMP;
  assign is_load     = control[31:28] == OP_LD;
  assign is_store    = control[31:28] == OP_ST;
  assign is_recv     = control[31:28] == OP_RECV;
  assign is_send     = control[31:28] == OP_SEND;
  assign control_bad = control[31:28] > OP_SEND;

  logic memory_op;
  logic register_op;

  assign memory_op   = is_load | is_store | is_recv | is_send;
  assign register_op = is_load | is_store;

  // X-relative indices
  logic [5:0] offset_a;
  logic [5:0] offset_b;
  logic [5:0] src_field;
  logic [5:0] src_idx;
  logic [5:0] pair_idx;
  logic [5:0] next_idx;
  logic [5:0] dst_idx;
  logic [2:0] row;

  assign offset_a  = compute[27] ? scalar[0][5:0] : 6'd0;
  assign offset_b  = compute[27] ? scalar[1][5:0] : 6'd0;
  assign src_field = is_quant ? compute[5:0] : compute[19:14];
  assign src_idx   = src_field + offset_a;
  assign pair_idx  = compute[13:8] + offset_b;
  assign next_idx  = compute[13:8] + offset_b + 6'd1;
  assign dst_idx   = is_sad ? compute[5:0] : pair_idx;
  assign row       = compute[22:20] + (is_tr2 ? offset_b[2:0] : offset_a[2:0]);

  // SAD sum counter of the unit named
  logic       sad_unit;
  logic [6:0] sad_count_now;

  assign sad_unit      = compute[26];
  assign sad_count_now = sad_count[sad_unit];
  assign sad_first     = sad_count_now == 7'd0;
  assign sad_write     = ({1'b0, sad_count_now} + 8'd1) >= (8'd1 << compute[25:23]);
  assign sad_off       = compute[22:20];
  assign sad_wslot     = compute[7];
  assign sad_widx      = compute[5:0];

  // Butterfly fields
  assign bfly_op    = compute[31:28];
  assign bfly_row   = row;
  assign bfly_group = compute[22:16];
  assign bfly_shift = compute[26:23];
  assign bfly_widx  = pair_idx;

  // Store address
  logic [9:0] address;

  assign address = scalar[control[25:24]][9:0] + control[9:0];
  assign ls_word = address[9:2];
  assign ls_slot = control[22];
  assign ls_idx  = control[21:16];

  always_comb begin
    ls_op = 2'd0;
    if (is_store) begin
      ls_op = 2'd1;
    end
    if (is_recv) begin
      ls_op = 2'd2;
    end
    if (is_send) begin
      ls_op = 2'd3;
    end
  end

  // Loop and jump
  logic [7:0] loop_next;
  logic       loop_taken;

  assign loop_next  = (loop_count == 8'd0) ? control[15:8] - 8'd1 : loop_count - 8'd1;
  assign loop_taken = (loop_count == 8'd0) ? control[15:8] != 8'd1 : loop_count != 8'd1;
  assign redirect   = is_jmp | (is_loop & loop_taken);
  assign target     = control[7:0];
  assign halt       = is_halt;

  // Needs
  logic compute_reads;
  logic need_bfly;
  logic pair_write;

  assign compute_reads = is_sad | is_tr1 | is_quant;
  assign need_bfly     = is_tr1 | is_tr2 | is_quant;
  assign pair_write    = is_tr2 | is_quant;

  always_comb begin
    need    = '0;
    need[0] = is_sad & ~sad_unit;
    need[1] = is_sad & sad_unit;
    need[2] = need_bfly;
    need[3 + address[1:0]] = memory_op;
  end

  // Speculative reads: compute slot first, then the store register
  assign store_copy  = compute_reads;
  assign read_en[0]  = active & (compute_reads | (is_store & ~ls_slot));
  assign read_en[1]  = active & compute_reads & is_store & ~ls_slot;
  assign read_en[2]  = active & (compute_reads | (is_store & ls_slot));
  assign read_en[3]  = active & (is_sad | (compute_reads & is_store & ls_slot));
  assign read_idx[0] = compute_reads ? src_idx : ls_idx;
  assign read_idx[1] = ls_idx;
  assign read_idx[2] = is_sad ? pair_idx : (compute_reads ? src_idx : ls_idx);
  assign read_idx[3] = is_sad ? next_idx : ls_idx;

  // Legality
  logic error_opcode;
  logic error_reads;
  logic error_port;
  logic error_transpose;

  assign active          = head_valid & run & ~stopped;
  assign error_opcode    = compute_bad | control_bad;
  assign error_reads     = is_sad & is_store & ls_slot;
  assign error_port      = (is_recv & ~own_pixel) | (is_send & ~own_result);
  assign error_transpose = (is_tr1 & (row != 3'd0) & ~tr1_has_fill) | (is_tr2 & ~tr2_legal);
  assign error           = active & (error_opcode | error_reads | error_port | error_transpose);

  always_comb begin
    error_code = ERR_NONE;
    if (error_transpose) begin
      error_code = ERR_TRANSPOSE;
    end
    if (error_port) begin
      error_code = ERR_PORT;
    end
    if (error_reads) begin
      error_code = ERR_BANK_READS;
    end
    if (error_opcode) begin
      error_code = ERR_OPCODE;
    end
  end

  // Writes in flight
  logic [1:0]          dst_en;
  logic [1:0]          register_en;
  logic [1:0]          busy;
  logic [LAT_BFLY-1:0] reserved [2];
  logic [5:0]          lookup0_idx [3];
  logic [5:0]          lookup1_idx [4];

  assign dst_en[0]      = pair_write | (is_sad & sad_write & ~sad_wslot);
  assign dst_en[1]      = pair_write | (is_sad & sad_write & sad_wslot);
  assign register_en[0] = register_op & ~ls_slot;
  assign register_en[1] = register_op & ls_slot;
  assign lookup0_idx[0] = src_idx;
  assign lookup0_idx[1] = dst_idx;
  assign lookup0_idx[2] = ls_idx;
  assign lookup1_idx[0] = is_sad ? pair_idx : src_idx;
  assign lookup1_idx[1] = next_idx;
  assign lookup1_idx[2] = dst_idx;
  assign lookup1_idx[3] = ls_idx;

  // Writes the head bundle would start, by slot
  logic [1:0] sad_push;
  logic [1:0] load_push;

  assign sad_push[0]  = is_sad & sad_write & ~sad_wslot;
  assign sad_push[1]  = is_sad & sad_write & sad_wslot;
  assign load_push[0] = is_load & ~ls_slot;
  assign load_push[1] = is_load & ls_slot;

  // Schedule clocks
  // A schedule's entries change only while one is valid or a write enters.
  // The enable takes active for take, which comes too late for a gate, so the
  // clock also runs while such a bundle waits.
  logic [1:0] schedule_clk;

  vpu_clock_gate u_schedule0_gate (
    .clk         (clk),
    .enable      ((active & (sad_push[0] | load_push[0] | pair_write)) | (|reserved[0]) | rst),
    .test_enable (scan_en),
    .gclk        (schedule_clk[0])
  );

  vpu_clock_gate u_schedule1_gate (
    .clk         (clk),
    .enable      ((active & (sad_push[1] | load_push[1] | pair_write)) | (|reserved[1]) | rst),
    .test_enable (scan_en),
    .gclk        (schedule_clk[1])
  );

  issue_schedule #(
    .NUM_LOOKUPS (3)
  ) u_schedule0 (
    .clk           (schedule_clk[0]),
    .rst           (rst),
    .clear         (start),
    .lookup_en     ({register_en[0], dst_en[0], compute_reads}),
    .lookup_idx    (lookup0_idx),
    .busy          (busy[0]),
    .reserved      (reserved[0]),
    .push_sad      (take & sad_push[0]),
    .push_sad_idx  (sad_widx),
    .push_load     (take & load_push[0]),
    .push_load_idx (ls_idx),
    .push_pair     (take & pair_write),
    .push_pair_idx (pair_idx)
  );

  issue_schedule #(
    .NUM_LOOKUPS (4)
  ) u_schedule1 (
    .clk           (schedule_clk[1]),
    .rst           (rst),
    .clear         (start),
    .lookup_en     ({register_en[1], dst_en[1], is_sad, compute_reads}),
    .lookup_idx    (lookup1_idx),
    .busy          (busy[1]),
    .reserved      (reserved[1]),
    .push_sad      (take & sad_push[1]),
    .push_sad_idx  (sad_widx),
    .push_load     (take & load_push[1]),
    .push_load_idx (ls_idx),
    .push_pair     (take & pair_write),
    .push_pair_idx (pair_idx)
  );

  // Butterfly writes land after every write already in flight, so only SAD
  // and load writes can meet a reserved port.
  logic port_free;

  assign port_free = ~(is_sad & sad_write & reserved[sad_wslot][LAT_SAD])
                   & ~(is_load & reserved[ls_slot][LAT_LOAD]);

  // Readiness
  logic waits_other;
  logic clear_but_units;

  assign waits_other = (is_tr1 & (row == 3'd0) & ~tr1_start_ok)
                     | (is_tr2 & ~tr2_ready)
                     | (is_quant & quant_block)
                     | (is_recv & ~pix_avail)
                     | (is_send & ~res_credit);

  assign clear_but_units = active
                         & ~error_opcode & ~error_reads & ~error_port & ~error_transpose
                         & ~(|busy) & port_free & ~waits_other;
  assign ready           = clear_but_units & ~(need_bfly & bfly_busy);
  assign busy_blocked    = clear_but_units & need_bfly & bfly_busy;

  // Scalar registers: one adder for the register named (or r0 of a LOOP),
  // a second one for the step of r1
  logic [1:0]  update_reg;
  logic        update_main;
  logic [15:0] main_addend;
  logic [15:0] main_sum;
  logic [15:0] step1_sum;

  assign update_reg  = is_loop ? 2'd0 : control[25:24];
  assign update_main = is_addi | is_loop | (memory_op & control[23]);
  assign main_addend = is_addi ? control[15:0]
                     : is_loop ? {{12{control[27]}}, control[27:24]}
                     : 16'd1;
  assign main_sum    = scalar[update_reg] + main_addend;
  assign step1_sum   = scalar[1] + {{12{control[23]}}, control[23:20]};

  always_ff @(posedge state_clk) begin
    if (take) begin
      for (int i = 0; i < 4; i++) begin
        if (is_seti && control[25:24] == 2'(i)) begin
          scalar[i] <= control[15:0];
        end else if (is_loop && i == 1) begin
          scalar[i] <= step1_sum;
        end else if (update_main && update_reg == 2'(i)) begin
          scalar[i] <= main_sum;
        end
      end
      if (is_loop) begin
        loop_count <= loop_next;
      end
      if (is_sad) begin
        sad_count[sad_unit] <= sad_write ? 7'd0 : sad_count_now + 7'd1;
      end
    end
    if (error || (take && is_halt)) begin
      stopped <= 1'b1;
    end
    if (rst || start) begin
      for (int i = 0; i < 4; i++) begin
        scalar[i] <= '0;
      end
      loop_count   <= '0;
      sad_count[0] <= '0;
      sad_count[1] <= '0;
      stopped      <= 1'b0;
    end
  end

endmodule
