// Result output FIFO of eight words: a head register that drives res_data and
// seven places behind it. res_ready only selects the next head word and steps
// the counters. Credits count the words held plus the sends still on their way
// from the local store; a SEND enters the count one cycle after its issue, and
// credit already leaves its place out.
module lsu_result_fifo
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        send,               // SEND of the previous cycle
  output logic        credit,
  input  logic        push,
  input  logic [63:0] push_word,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  localparam int DEPTH = RES_FIFO_DEPTH - 1;
  localparam int PTR_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int USED_WIDTH = $clog2(RES_FIFO_DEPTH + 1);

  logic                   head_valid;
  logic [63:0]            head_word;
  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [COUNT_WIDTH-1:0] count;
  logic [USED_WIDTH-1:0]  used;
  logic [USED_WIDTH-1:0]  used_next;
  logic                   room;
  logic                   room_two;
  logic [64*DEPTH-1:0]    entries;
  logic                   pop;
  logic                   taken;
  logic [USED_WIDTH-1:0]  used_sent;
  logic                   stored;
  logic                   refill_head;
  logic                   to_storage;
  logic                   head_clk;

  assign res_valid = head_valid & ~rst;
  assign res_data = head_word;
  assign pop = res_ready & res_valid;
  assign stored = count != '0;

  // A pushed word goes to the head register when that is empty or emptied
  // with nothing stored behind it.
  assign refill_head = pop & stored;
  assign to_storage = push & head_valid & ~(pop & ~stored);

  // Head register
  vpu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop | ~head_valid | rst),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= refill_head ? entries[64*read_ptr +: 64] : push_word;
  end

  // Pointers, occupancy and credits
  // Out of reset res_valid is head_valid, so the counters take res_ready
  // through head_valid only and the reset stays off their adders.
  assign taken = res_ready & head_valid;
  assign used_sent = used + USED_WIDTH'(send);
  assign used_next = taken ? used_sent - 1'b1 : used_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      used <= '0;
      room <= 1'b1;
      room_two <= 1'b1;
    end else begin
      head_valid <= pop ? (stored | push) : (head_valid | push);
      if (to_storage) begin
        write_ptr <= (write_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (refill_head) begin
        read_ptr <= (read_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_WIDTH'(to_storage) - COUNT_WIDTH'(refill_head);
      used <= used_next;
      room <= taken ? used_sent <= USED_WIDTH'(RES_FIFO_DEPTH) : used_sent < USED_WIDTH'(RES_FIFO_DEPTH);
      room_two <= taken ? used_sent < USED_WIDTH'(RES_FIFO_DEPTH) : used_sent < USED_WIDTH'(RES_FIFO_DEPTH - 1);
    end
  end

  assign credit = send ? room_two : room;

  // Storage; the place at the write pointer is free whenever a word is
  // pushed, so it is written even when the word goes to the head instead.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_ptr == PTR_WIDTH'(e))) | rst),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_word;
    end

    assign entries[64*e +: 64] = word;
  end

endmodule
