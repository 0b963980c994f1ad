module sad
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Issue cycle
  input  logic         op_valid,
  input  logic [1:0]   op_thread,
  input  logic         op_first,
  input  logic         op_write,
  input  logic [2:0]   op_off,
  input  logic [2:0]   op_wbank,
  input  logic [5:0]   op_widx,

  // Cycle after issue
  input  logic [63:0]  opnd_a,
  input  logic [63:0]  opnd_b0,
  input  logic [63:0]  opnd_b1,

  // Cycle issue + LAT_SAD
  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [5:0]   wr_idx,
  output logic [63:0]  wr_data
);

  // One op a cycle. The window of eight bytes is taken from {b1, b0} at byte
  // offset off, the absolute differences to a are summed, and the sum is added
  // to the thread's 32-bit accumulator, or replaces it on the thread's first op.
  // An op with op_write sends the new accumulator to the bank in cycle LAT_SAD.

  // Pipeline valid bits
  logic request_valid;
  logic operand_valid;
  logic difference_valid;
  logic active;
  logic pipe_clk;

  // The request stage runs on the free clock and the gate opens from the
  // cycle after issue. The issue grant reached this gate's enable too late
  // at 800 ps (runs/011), since a gate's clock pin sits a gated tree ahead of
  // the registers that it clocks.
  assign active = request_valid || operand_valid || difference_valid || wr_valid;

  vpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active || rst),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= op_valid;
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      difference_valid <= 1'b0;
    end
    else begin
      operand_valid <= request_valid;
      difference_valid <= operand_valid;
    end
  end

  // Cycle 1: request, then operands
  logic [1:0]  request_thread;
  logic        request_first;
  logic        request_write;
  logic [2:0]  request_off;
  logic [2:0]  request_bank;
  logic [5:0]  request_index;

  logic [1:0]  operand_thread;
  logic        operand_first;
  logic        operand_write;
  logic [2:0]  operand_off;
  logic [2:0]  operand_bank;
  logic [5:0]  operand_index;
  logic [63:0] operand_a;
  logic [63:0] operand_b0;
  logic [63:0] operand_b1;

  // The request fields are read only under request_valid
  always_ff @(posedge clk) begin
    request_thread <= op_thread;
    request_first <= op_first;
    request_write <= op_write;
    request_off <= op_off;
    request_bank <= op_wbank;
    request_index <= op_widx;
  end

  always_ff @(posedge pipe_clk) begin
    operand_thread <= request_thread;
    operand_first <= request_first;
    operand_write <= request_write;
    operand_off <= request_off;
    operand_bank <= request_bank;
    operand_index <= request_index;
    operand_a <= opnd_a;
    operand_b0 <= opnd_b0;
    operand_b1 <= opnd_b1;
  end

  // Cycle 2: byte alignment and absolute differences
  logic [63:0]  shifted_b;
  logic [7:0]   window [8];
  logic [7:0]   distance [8];

  assign shifted_b = 64'({operand_b1, operand_b0} >> {operand_off, 3'b000});

  for (genvar i = 0; i < 8; i++) begin : g_byte
    logic [8:0] a_minus_w;
    logic [7:0] w_minus_a;

    assign window[i] = shifted_b[8*i +: 8];
    assign a_minus_w = {1'b0, operand_a[8*i +: 8]} - {1'b0, window[i]};
    assign w_minus_a = window[i] - operand_a[8*i +: 8];
    assign distance[i] = a_minus_w[8] ? w_minus_a : a_minus_w[7:0];
  end

  logic [1:0]  difference_thread;
  logic        difference_first;
  logic        difference_write;
  logic [2:0]  difference_bank;
  logic [5:0]  difference_index;
  logic [7:0]  difference [8];

  always_ff @(posedge pipe_clk) begin
    difference_thread <= operand_thread;
    difference_first <= operand_first;
    difference_write <= operand_write;
    difference_bank <= operand_bank;
    difference_index <= operand_index;
    difference <= distance;
  end

  // Cycle 3: sum and accumulate
  logic [31:0] accumulator [4];
  logic [31:0] base;
  logic [31:0] total;
  logic [31:0] result;

  assign base = difference_first ? 32'd0 : accumulator[difference_thread];

  always_comb begin
    total = base;
    for (int i = 0; i < 8; i++)
      total = total + 32'(difference[i]);
  end

  for (genvar t = 0; t < 4; t++) begin : g_thread
    logic        thread_clk;
    logic [31:0] sum;

    vpu_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (difference_valid && difference_thread == 2'(t)),
      .test_enable (scan_en),
      .gclk        (thread_clk)
    );

    always_ff @(posedge thread_clk)
      sum <= total;

    assign accumulator[t] = sum;
  end

  // Cycle 4: bank write
  always_ff @(posedge pipe_clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= difference_valid && difference_write;
    wr_bank <= difference_bank;
    wr_idx <= difference_index;
    result <= total;
  end

  assign wr_data = {32'd0, result};

endmodule
