// Line buffers and program counter of one thread. Each buffer has a line tag,
// which is set when its line is asked for, and a data valid bit, which is set
// when the line arrives from the SRAM at the end of the next cycle. Registered
// flags say which buffer carries the tag of the pc's line, whether the line
// after it is held or on its way, and whether the head bundle can be used, so
// the head outputs are a plain mux of registers. The mux select is kept
// decoded (buffer and bundle position) in four equal copies, one for each
// 16 bits of the bundle, so that it spreads over the 64 bits in one step.
// At the last bundle of a line whose next line is held, the thread asks for
// the line after that, into the buffer it is reading, in every cycle until it
// moves on. A line is kept only if the thread has moved on to the next line by
// the time it arrives, so the request spans the cycle in which the last bundle
// issues and the three after it, and the round robin always grants it in time.
module fetch_thread
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [7:0]   start_pc,
  input  logic         run,

  input  logic         take,
  input  logic         redirect,
  input  logic [7:0]   target,

  // Line request towards the SRAM arbiter
  output logic         need,
  output logic [5:0]   request_line,
  input  logic         grant,
  input  logic [255:0] ram_rdata,

  output logic         head_valid,
  output logic [63:0]  head_bundle,
  output logic [7:0]   head_pc
);

  logic [7:0]   pc;
  logic [5:0]   tag [2];
  logic [1:0]   tag_valid;
  logic [1:0]   line_valid;
  logic         head_hit;
  logic         head_buffer;
  logic         head_ready;
  logic [7:0]   head_way [4];
  logic         next_hit;
  logic         next_buffer;
  logic         fill_valid;
  logic         fill_buffer;

  logic [5:0]   current_line;
  logic [5:0]   following_line;
  logic [5:0]   after_line;
  logic         early_ask;
  logic         early_grant;
  logic         fill_early;
  logic         commit;
  logic [5:0]   request_below;
  logic         request_buffer;
  logic [1:0]   fill_arrive;
  logic [1:0]   refill;
  logic [1:0]   tag_valid_next;
  logic [1:0]   line_valid_next;
  logic [5:0]   tag_below [2];
  logic [5:0]   target_line;
  logic         request_is_target;
  logic         request_is_target_next;
  logic [1:0]   hit_current;
  logic [1:0]   hit_following;
  logic [1:0]   hit_after;
  logic [1:0]   hit_target;
  logic [1:0]   hit_target_next;
  logic [1:0]   head_select;
  logic [1:0]   next_select;
  logic [7:0]   pc_next;
  logic [7:0]   head_way_next;

  // Line request
  assign current_line = pc[7:2];
  assign following_line = current_line + 6'd1;
  assign after_line = current_line + 6'd2;
  assign early_ask = head_hit & next_hit & (&pc[1:0]);
  assign need = run & (~(head_hit & next_hit) | early_ask);
  assign request_line = head_hit ? (next_hit ? after_line : following_line) : current_line;
  assign request_below = request_line - 6'd1;

  // A prefetch goes to the buffer that does not hold the current line, and an
  // early one to the buffer that does; a demand fetch spares the buffer that
  // holds the following line.
  assign request_buffer = (head_hit & ~next_hit) ? ~head_buffer : (next_hit & ~next_buffer);
  assign early_grant = grant & head_hit & next_hit;

  // An early line arrives into its buffer once the head has left that buffer,
  // which makes it the line after the pc's; otherwise it is dropped.
  assign commit = fill_valid & fill_early & head_hit & (head_buffer != fill_buffer);

  // Buffer state at the end of the cycle. A buffer asked for again while its
  // previous line is arriving drops that line and waits for the new one.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill_arrive[b] = fill_valid & (fill_buffer == b[0]) & (~fill_early | commit);
      refill[b] = grant & ~early_grant & (request_buffer == b[0]);
      tag_valid_next[b] = ~start & (tag_valid[b] | refill[b]);
      line_valid_next[b] = ~start & ~refill[b] & (fill_arrive[b] | line_valid[b]);
      tag_below[b] = tag[b] - 6'd1;
    end
  end

  // Candidate lines against the tags as they will be; the requested line is
  // compared apart so that the grant only steers a mux.
  assign target_line = target[7:2];
  assign request_is_target = request_line == target_line;
  assign request_is_target_next = request_below == target_line;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (refill[b]) begin
        hit_current[b] = ~head_hit;
        hit_following[b] = head_hit;
        hit_after[b] = 1'b0;
        hit_target[b] = request_is_target;
        hit_target_next[b] = request_is_target_next;
      end else if (commit & (fill_buffer == b[0])) begin
        hit_current[b] = 1'b0;
        hit_following[b] = 1'b1;
        hit_after[b] = 1'b0;
        hit_target[b] = following_line == target_line;
        hit_target_next[b] = current_line == target_line;
      end else if (early_grant & (request_buffer == b[0])) begin
        hit_current[b] = tag_valid[b] & (tag[b] == current_line);
        hit_following[b] = 1'b0;
        hit_after[b] = 1'b1;
        hit_target[b] = tag_valid[b] & (tag[b] == target_line);
        hit_target_next[b] = request_is_target_next;
      end else begin
        hit_current[b] = tag_valid[b] & (tag[b] == current_line);
        hit_following[b] = tag_valid[b] & (tag_below[b] == current_line);
        hit_after[b] = tag_valid[b] & (tag_below[b] == following_line);
        hit_target[b] = tag_valid[b] & (tag[b] == target_line);
        hit_target_next[b] = tag_valid[b] & (tag_below[b] == target_line);
      end
    end
  end

  // Late issue signals only steer the final selection
  always_comb begin
    head_select = hit_current;
    next_select = hit_following;
    pc_next = pc;
    if (take && redirect) begin
      head_select = hit_target;
      next_select = hit_target_next;
      pc_next = target;
    end else if (take) begin
      pc_next = pc + 8'd1;
      if (&pc[1:0]) begin
        head_select = hit_following;
        next_select = hit_after;
      end
    end
    if (start) begin
      head_select = '0;
      next_select = '0;
      pc_next = start_pc;
    end
  end

  // Head select, decoded
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_way_next[k] = (head_select[1] == (k >= 4)) && pc_next[1:0] == 2'(k % 4);
    end
  end

  // State clocks
  // Take comes too late for a gate, so the head state runs on every cycle with
  // a valid head bundle, which take needs. Without a start, take, grant or
  // arriving line the state holds: the flags were computed against the tags
  // and pc as they are now, and fill_buffer is read only with fill_valid.
  logic line_clk;
  logic head_clk;

  vpu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start | grant | fill_valid | rst),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  vpu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (start | head_valid | grant | fill_valid | rst),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // Line tags and flags
  always_ff @(posedge line_clk) begin
    if (rst) begin
      tag[0] <= '0;
      tag[1] <= '0;
      tag_valid <= '0;
      line_valid <= '0;
      fill_valid <= 1'b0;
      fill_early <= 1'b0;
      fill_buffer <= 1'b0;
    end else begin
      tag_valid <= tag_valid_next;
      line_valid <= line_valid_next;
      fill_valid <= grant;
      fill_early <= early_grant;
      fill_buffer <= request_buffer;
      if (grant & ~early_grant) begin
        tag[request_buffer] <= request_line;
      end else if (commit) begin
        tag[fill_buffer] <= following_line;
      end
    end
  end

  // Program counter and head flags
  always_ff @(posedge head_clk) begin
    if (rst) begin
      pc <= '0;
      head_hit <= 1'b0;
      head_buffer <= 1'b0;
      head_ready <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        head_way[c] <= 8'd1;
      end
      next_hit <= 1'b0;
      next_buffer <= 1'b0;
    end else begin
      pc <= pc_next;
      head_hit <= |head_select;
      head_buffer <= head_select[1];
      head_ready <= head_select[1] ? line_valid_next[1] : head_select[0] & line_valid_next[0];
      for (int c = 0; c < 4; c++) begin
        head_way[c] <= head_way_next;
      end
      next_hit <= |next_select;
      next_buffer <= next_select[1];
    end
  end

  // Line buffers, clocked only when their line arrives
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         buffer_clk;
    logic [255:0] data;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_arrive[b] | rst),
      .test_enable (scan_en),
      .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      data <= ram_rdata;
    end
  end

  // Head bundle
  // Each copy of the select drives 16 bits. With one copy, every select bit
  // loaded 64 mux gates, and the first paths of the issue stage, from the
  // select through the decode and the grants, missed 800 ps (runs/011).
  always_comb begin
    head_bundle = '0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        head_bundle[16*c +: 16] = head_bundle[16*c +: 16] | (g_buffer[0].data[64*k + 16*c +: 16] & {16{head_way[c][k]}});
        head_bundle[16*c +: 16] = head_bundle[16*c +: 16] | (g_buffer[1].data[64*k + 16*c +: 16] & {16{head_way[c][4+k]}});
      end
    end
  end
  assign head_valid = head_ready & run;
  assign head_pc = pc;

endmodule
