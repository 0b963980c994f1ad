// The local store is four word-interleaved memories, each used in the second
// cycle after issue, so the issue arbiter is the only one. Loads come back in
// cycle LAT_LOAD after two register stages, SEND data enters the result FIFO
// at the end of cycle 3, and RECV writes the pixel word it took at issue.
module lsu
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Issue cycle, one request per memory
  input  logic [3:0]   ls_valid,
  input  logic [7:0]   ls_op,
  input  logic [31:0]  ls_word,
  input  logic [7:0]   ls_thread,
  input  logic [11:0]  ls_wbank,
  input  logic [23:0]  ls_widx,
  input  logic         pix_pop,
  input  logic         res_send,
  output logic         pix_avail,
  output logic         res_credit,

  // Store data of each thread, registered in regfile
  input  logic [255:0] store_data,

  // Loads, cycle issue + LAT_LOAD
  output logic [3:0]   load_wvalid,
  output logic [11:0]  load_wbank,
  output logic [23:0]  load_widx,
  output logic [255:0] load_wdata,

  // North and south ports
  input  logic         pix_valid,
  input  logic [63:0]  pix_data,
  output logic         pix_ready,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready
);

  localparam logic [1:0] LS_LD   = 2'd0;
  localparam logic [1:0] LS_ST   = 2'd1;
  localparam logic [1:0] LS_RECV = 2'd2;
  localparam logic [1:0] LS_SEND = 2'd3;

  logic [63:0] popped_word;
  logic        send_request;
  logic [3:0]  send_read;
  logic [255:0] read_words;
  logic        push;
  logic [63:0] push_word;

  // SEND request of the issue cycle
  // The grant comes late in the issue cycle, so the result FIFO counts a SEND
  // one cycle later and leaves its place out of res_credit meanwhile. The
  // pixel FIFO does the same with RECV.
  always_ff @(posedge clk) begin
    if (rst) begin
      send_request <= 1'b0;
    end else begin
      send_request <= res_send;
    end
  end

  // Pixel FIFO, whose popped word is written in cycle 2
  lsu_pixel_fifo u_pixel_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .pop         (pix_pop),
    .avail       (pix_avail),
    .popped_word (popped_word)
  );

  // Cycle 3 clock, shared by the four memories, for the load write addresses
  logic [3:0] load_in_2;
  logic       stage_3_clk;

  vpu_clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      ((|load_in_2) | rst),
    .test_enable (scan_en),
    .gclk        (stage_3_clk)
  );

  // Memories and their pipelines
  for (genvar k = 0; k < 4; k++) begin : g_store
    logic        valid_1;
    logic [1:0]  op_1;
    logic [7:0]  word_1;
    logic [1:0]  thread_1;
    logic [2:0]  wbank_1;
    logic [5:0]  widx_1;

    logic        access_2;
    logic        write_2;
    logic        recv_2;
    logic        load_2;
    logic        send_2;
    logic [7:0]  word_2;
    logic [1:0]  thread_2;
    logic [2:0]  wbank_2;
    logic [5:0]  widx_2;
    logic        stage_2_clk;
    logic [63:0] write_word;
    logic [63:0] read_word;
    logic        send_3;

    logic        load_3;
    logic [2:0]  wbank_3;
    logic [5:0]  widx_3;
    logic        load_4;
    logic [2:0]  wbank_4;
    logic [5:0]  widx_4;
    logic [63:0] data_4;
    logic        stage_4_clk;
    logic        load_5;
    logic [2:0]  wbank_5;
    logic [5:0]  widx_5;
    logic [63:0] data_5;
    logic        stage_5_clk;

    // Valid bits
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_1 <= 1'b0;
        access_2 <= 1'b0;
        write_2 <= 1'b0;
        recv_2 <= 1'b0;
        load_2 <= 1'b0;
        send_2 <= 1'b0;
        load_3 <= 1'b0;
        send_3 <= 1'b0;
        load_4 <= 1'b0;
        load_5 <= 1'b0;
      end else begin
        valid_1 <= ls_valid[k];
        access_2 <= valid_1;
        write_2 <= valid_1 & ((op_1 == LS_ST) | (op_1 == LS_RECV));
        recv_2 <= valid_1 & (op_1 == LS_RECV);
        load_2 <= valid_1 & (op_1 == LS_LD);
        send_2 <= valid_1 & (op_1 == LS_SEND);
        load_3 <= load_2;
        send_3 <= send_2;
        load_4 <= load_3;
        load_5 <= load_4;
      end
    end

    // Cycle 1, on the free-running clock because the grant is late
    always_ff @(posedge clk) begin
      op_1 <= ls_op[2*k +: 2];
      word_1 <= ls_word[8*k +: 8];
      thread_1 <= ls_thread[2*k +: 2];
      wbank_1 <= ls_wbank[3*k +: 3];
      widx_1 <= ls_widx[6*k +: 6];
    end

    // Cycle 2, memory access
    vpu_clock_gate u_stage_2_gate (
      .clk         (clk),
      .enable      (valid_1 | rst),
      .test_enable (scan_en),
      .gclk        (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
      word_2 <= word_1;
      thread_2 <= thread_1;
      wbank_2 <= wbank_1;
      widx_2 <= widx_1;
    end

    assign write_word = recv_2 ? popped_word : store_data[64*thread_2 +: 64];

    sram_1rw_256x64 u_ram (
      .clk   (clk),
      .ce    (access_2),
      .we    (write_2),
      .addr  (word_2),
      .wdata (write_word),
      .rdata (read_word)
    );

    // Cycle 3, read data from the memory
    assign load_in_2[k] = load_2;

    always_ff @(posedge stage_3_clk) begin
      wbank_3 <= wbank_2;
      widx_3 <= widx_2;
    end

    // Cycles 4 and 5, load data towards the banks
    vpu_clock_gate u_stage_4_gate (
      .clk         (clk),
      .enable      (load_3 | rst),
      .test_enable (scan_en),
      .gclk        (stage_4_clk)
    );

    always_ff @(posedge stage_4_clk) begin
      data_4 <= read_word;
      wbank_4 <= wbank_3;
      widx_4 <= widx_3;
    end

    vpu_clock_gate u_stage_5_gate (
      .clk         (clk),
      .enable      (load_4 | rst),
      .test_enable (scan_en),
      .gclk        (stage_5_clk)
    );

    always_ff @(posedge stage_5_clk) begin
      data_5 <= data_4;
      wbank_5 <= wbank_4;
      widx_5 <= widx_4;
    end

    assign send_read[k] = send_3;
    assign read_words[64*k +: 64] = read_word;
    assign load_wvalid[k] = load_5;
    assign load_wbank[3*k +: 3] = wbank_5;
    assign load_widx[6*k +: 6] = widx_5;
    assign load_wdata[64*k +: 64] = data_5;
  end

  // SEND word, pushed at the end of cycle 3
  always_comb begin
    push_word = '0;
    for (int k = 0; k < 4; k++) begin
      push_word |= read_words[64*k +: 64] & {64{send_read[k]}};
    end
  end

  assign push = |send_read;

  // Result FIFO
  lsu_result_fifo u_result_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .send      (send_request),
    .credit    (res_credit),
    .push      (push),
    .push_word (push_word),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

endmodule
